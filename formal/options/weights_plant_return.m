-- weights.m with a buffer returned when the first framer is done
-- expect: a weight buffer has one owner
const
  PLANT : 2;
  CHECK : 2;
