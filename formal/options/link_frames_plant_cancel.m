-- link_frames.m without link resets, with the cancel flag ignored by the devices
-- expect: weights finished before a reference fault applied after it
const
  FIX_PER_LINK_FALLBACK   : true;
  FIX_LINK_RESET_FALLBACK : true;
  LINK_RESET              : false;
  PLANT                   : 1;
  CHECK                   : 1;
