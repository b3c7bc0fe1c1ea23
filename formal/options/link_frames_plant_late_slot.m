-- link_frames.m without link resets, with link 1's device applying one boundary late, checking only the slot
-- expect: the links hold the weights of different slots
const
  FIX_PER_LINK_FALLBACK   : true;
  FIX_LINK_RESET_FALLBACK : true;
  LINK_RESET              : false;
  PLANT                   : 2;
  CHECK                   : 7;
