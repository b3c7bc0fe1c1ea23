-- link_frames.m as the RTL is built
-- expect: pass
const
  FIX_PER_LINK_FALLBACK   : false;
  FIX_LINK_RESET_FALLBACK : false;
  LINK_RESET              : true;
  PLANT                   : 0;
  CHECK                   : 0;
