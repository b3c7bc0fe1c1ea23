-- link_frames.m without link resets, with slot frames issued while the framers hold one
-- expect: slot command while the framer holds one
const
  FIX_PER_LINK_FALLBACK   : true;
  FIX_LINK_RESET_FALLBACK : true;
  LINK_RESET              : false;
  PLANT                   : 6;
  CHECK                   : 4;
