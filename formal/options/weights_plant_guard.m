-- weights.m with the guard time ending while frames are out
-- expect: lanes never write a weight buffer that a framer reads
const
  PLANT : 1;
  CHECK : 1;
