-- weights.m with slot frames issued while the framers hold a buffer
-- expect: slot command while the framer holds one
const
  PLANT : 5;
  CHECK : 4;
