-- weights.m with no done pulse for a held slot frame dropped by an abort
-- expect: every weight buffer comes back once traffic stops
const
  PLANT : 3;
  CHECK : 5;
