-- link_frames.m as the RTL is built
-- expect: pass
const
  FIX_PER_LINK_FALLBACK   : true;
  FIX_LINK_RESET_FALLBACK : true;
  LINK_RESET              : true;
  PLANT                   : 0;
  CHECK                   : 0;
