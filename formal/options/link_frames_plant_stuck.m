-- link_frames.m without link resets, with link 1 stuck in a fallback frame header
-- expect: a reference fault reaches both devices
const
  FIX_PER_LINK_FALLBACK   : true;
  FIX_LINK_RESET_FALLBACK : true;
  LINK_RESET              : false;
  PLANT                   : 5;
  CHECK                   : 5;
