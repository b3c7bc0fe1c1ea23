-- link_frames.m with fix E only
-- expect: one link holds the fallback and the other weights
const
  FIX_PER_LINK_FALLBACK   : true;
  FIX_LINK_RESET_FALLBACK : false;
  LINK_RESET              : true;
  PLANT                   : 0;
  CHECK                   : 0;
