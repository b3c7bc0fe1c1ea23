-- weights.m with the guard time ending while frames are out, checking only the data
-- expect: slot frames carry the weights of the slot that was commanded
const
  PLANT : 1;
  CHECK : 3;
