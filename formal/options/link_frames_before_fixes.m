-- link_frames.m as the RTL was built before fixes E and F
-- expect: weights finished before a reference fault applied after it
const
  FIX_PER_LINK_FALLBACK   : false;
  FIX_LINK_RESET_FALLBACK : false;
  LINK_RESET              : true;
  PLANT                   : 0;
  CHECK                   : 0;
