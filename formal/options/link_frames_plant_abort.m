-- link_frames.m without link resets, with no fallback frames after an abort
-- expect: a link holds weights at a boundary while the reference is bad
const
  FIX_PER_LINK_FALLBACK   : true;
  FIX_LINK_RESET_FALLBACK : true;
  LINK_RESET              : false;
  PLANT                   : 3;
  CHECK                   : 3;
