-- link_frames.m without link resets, with no done pulse at the end of a payload
-- expect: the links can always go quiet
const
  FIX_PER_LINK_FALLBACK   : true;
  FIX_LINK_RESET_FALLBACK : true;
  LINK_RESET              : false;
  PLANT                   : 4;
  CHECK                   : 6;
