-- weights.m as the RTL is built
-- expect: pass
const
  PLANT : 0;
  CHECK : 0;
