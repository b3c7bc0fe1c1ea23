-- link_frames.m with fixes E and F
-- expect: pass
const
  FIX_PER_LINK_FALLBACK   : true;
  FIX_LINK_RESET_FALLBACK : true;
  LINK_RESET              : true;
  PLANT                   : 0;
  CHECK                   : 0;
