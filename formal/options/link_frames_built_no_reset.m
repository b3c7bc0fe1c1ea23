-- link_frames.m as the RTL is built, without link resets
-- expect: pass
const
  FIX_PER_LINK_FALLBACK   : true;
  FIX_LINK_RESET_FALLBACK : true;
  LINK_RESET              : false;
  PLANT                   : 0;
  CHECK                   : 0;
