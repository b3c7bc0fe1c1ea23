-- link_frames.m with fix F only
-- expect: weights finished before a reference fault applied after it
const
  FIX_PER_LINK_FALLBACK   : false;
  FIX_LINK_RESET_FALLBACK : true;
  LINK_RESET              : true;
  PLANT                   : 0;
  CHECK                   : 0;
