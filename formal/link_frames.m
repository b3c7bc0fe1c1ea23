-- Link frame protocol: link_sequencer (tx_clk) decides once per slot for
-- both links, two link_framers (sclk) build the frames, and the device on
-- each link queues, applies or drops them. Reference faults, recoveries and
-- resets of link 0 come at any point. The option constants are prepended
-- from options/link_frames_*.m.

type
  Link  : 0..1;
  Delta : 0..2;      -- target slot minus the current slot, 0 once it has begun
  Ahead : 1..2;

  ChanState   : enum { EMPTY, FLIGHT };
  FramerState : enum { F_IDLE, F_HEAD, F_PAYLOAD, F_CRC, F_ABORT };
  Kind        : enum { SLOT, FALLBACK, ABORT };
  Holding     : enum { HOLD_FALLBACK, HOLD_WEIGHTS };

  -- a slot frame's target and whether a reference fault came after its
  -- weights were finished
  Frame : record
    delta : Delta;
    stale : boolean;
  end;

  Command : record
    state : ChanState;
    kind  : Kind;
    frame : Frame;
  end;

  Framer : record
    state            : FramerState;
    frame_slot       : boolean;
    frame            : Frame;
    abort_request    : boolean;
    slot_pending     : boolean;
    pending          : Frame;
    fallback_pending : 0..2;
  end;

  Queued : record
    valid : boolean;
    stale : boolean;
  end;

  Device : record
    holding : Holding;
    age     : 0..2;            -- boundaries since the weights were applied
    queue   : array [Ahead] of Queued;
  end;

var
  reference_good   : boolean;
  link_reset       : boolean;
  link_reset_at_tx : boolean;

  -- link_sequencer
  normal           : boolean;
  done_valid       : boolean;
  done             : Frame;
  fallback_pending : array [Link] of boolean;
  fallback_abort   : array [Link] of boolean;
  outstanding      : array [Link] of boolean;
  command          : array [Link] of Command;

  -- link_framer and device
  framer     : array [Link] of Framer;
  done_pulse : array [Link] of boolean;
  device     : array [Link] of Device;
  owed       : array [Link] of boolean;


function checked(k : 1..7) : boolean;
begin
  return CHECK = 0 | CHECK = k;
end;

function in_reset(l : Link) : boolean;
begin
  return l = 0 & link_reset;
end;

function link_ready(l : Link) : boolean;
begin
  return command[l].state = EMPTY & !(l = 0 & link_reset_at_tx);
end;

function can_issue() : boolean;
begin
  return link_ready(0) & link_ready(1);
end;

function wants_fallback() : boolean;
begin
  return !reference_good | (FIX_LINK_RESET_FALLBACK & link_reset_at_tx);
end;

-- a fallback or abort that the sequencer holds and can give to link l now
function fallback_ready(l : Link) : boolean;
begin
  if FIX_PER_LINK_FALLBACK then
    return fallback_pending[l] & link_ready(l);
  else
    return fallback_pending[l] & can_issue();
  endif;
end;

function framer_quiet(l : Link) : boolean;
begin
  return in_reset(l)
       | (framer[l].state = F_IDLE & !framer[l].slot_pending
          & framer[l].fallback_pending = 0);
end;

-- Both framers have had the chance to send what the sequencer has decided,
-- and the sequencer has had the chance to drop a finished slot that it
-- must not send. Each takes a few cycles, against 125,000 in a slot.
function links_settled() : boolean;
begin
  return !(done_valid & (!normal | done.delta = 0))
       & forall l : Link do
           command[l].state = EMPTY & framer_quiet(l) & !fallback_ready(l)
         endforall;
end;

function quiet() : boolean;
begin
  return !done_valid & !link_reset
       & forall l : Link do
           !fallback_pending[l] & !outstanding[l] & !done_pulse[l]
           & command[l].state = EMPTY & framer_quiet(l)
         endforall;
end;

procedure clear_command(l : Link);
begin
  command[l].state := EMPTY;
  undefine command[l].kind;
  undefine command[l].frame;
end;

procedure framer_to(l : Link; s : FramerState);
begin
  framer[l].state := s;
  undefine framer[l].frame_slot;
  undefine framer[l].frame;
end;

procedure drop_pending(l : Link);
begin
  framer[l].slot_pending := false;
  undefine framer[l].pending;
end;

procedure framer_reset(l : Link);
begin
  framer_to(l, F_ABORT);
  framer[l].abort_request := false;
  drop_pending(l);
  framer[l].fallback_pending := 0;
  done_pulse[l] := false;
end;

procedure enter_fallback();
begin
  normal := false;
  for l : Link do
    fallback_pending[l] := true;
    fallback_abort[l] := true;
  endfor;
end;

procedure clear_outstanding(l : Link);
begin
  outstanding[l] := false;
end;

procedure send(l : Link; k : Kind);
begin
  if in_reset(l) then
    clear_command(l);
  else
    command[l].state := FLIGHT;
    command[l].kind := k;
    if k = SLOT then
      command[l].frame := done;
    else
      undefine command[l].frame;
    endif;
  endif;
end;

procedure send_fallback(l : Link);
begin
  if fallback_abort[l] then
    send(l, ABORT);
  else
    send(l, FALLBACK);
  endif;
  fallback_pending[l] := false;
  fallback_abort[l] := false;
end;

-- the device has a whole frame with a good CRC
procedure device_takes(l : Link);
begin
  if framer[l].frame_slot then
    device[l].queue[framer[l].frame.delta].valid := true;
    device[l].queue[framer[l].frame.delta].stale := framer[l].frame.stale;
  else
    device[l].holding := HOLD_FALLBACK;
    undefine device[l].age;
    if PLANT != 1 then
      for a : Ahead do
        device[l].queue[a].valid := false;
        undefine device[l].queue[a].stale;
      endfor;
    endif;
    owed[l] := false;
  endif;
end;


startstate
begin
  reference_good := true;
  link_reset := false;
  link_reset_at_tx := false;

  normal := true;
  done_valid := false;
  undefine done;
  for l : Link do
    fallback_pending[l] := false;
    fallback_abort[l] := false;
    outstanding[l] := false;
    clear_command(l);
    framer_reset(l);
    framer_to(l, F_IDLE);
    device[l].holding := HOLD_FALLBACK;
    undefine device[l].age;
    for a : Ahead do
      device[l].queue[a].valid := false;
      undefine device[l].queue[a].stale;
    endfor;
    owed[l] := false;
  endfor;
end;


-- reference, link reset and finished slots

rule "reference fault flagged"
  reference_good
==>
begin
  reference_good := false;
  for l : Link do
    owed[l] := true;
  endfor;

  -- everything finished so far was computed before the fault
  if done_valid then
    done.stale := true;
  endif;
  for l : Link do
    if command[l].state = FLIGHT & command[l].kind = SLOT then
      command[l].frame.stale := true;
    endif;
    if framer[l].slot_pending then
      framer[l].pending.stale := true;
    endif;
    if framer[l].state != F_IDLE & framer[l].state != F_ABORT & framer[l].frame_slot then
      framer[l].frame.stale := true;
    endif;
    for a : Ahead do
      if device[l].queue[a].valid then
        device[l].queue[a].stale := true;
      endif;
    endfor;
  endfor;

  if normal then
    enter_fallback();
  endif;
end;

rule "reference good again"
  !reference_good
==>
begin
  reference_good := true;
end;

rule "link 0 reset"
  LINK_RESET & !link_reset
==>
begin
  link_reset := true;
  framer_reset(0);
  clear_command(0);
end;

rule "tx sees the link 0 reset"
  link_reset & !link_reset_at_tx
==>
begin
  link_reset_at_tx := true;
  clear_command(0);
  clear_outstanding(0);
  if FIX_LINK_RESET_FALLBACK then
    if normal then
      enter_fallback();
    endif;
    fallback_pending[0] := true;
    fallback_abort[0] := true;
  endif;
end;

rule "link 0 reset ends"
  link_reset & link_reset_at_tx
==>
begin
  link_reset := false;
  link_reset_at_tx := false;
end;

ruleset a : Ahead do
  rule "lanes finish a slot"
    !done_valid
  ==>
  begin
    done_valid := true;
    done.delta := a;
    done.stale := false;
  end;
endruleset;


-- link_sequencer

rule "finished slot dropped, late or in fallback"
  done_valid & (!normal | done.delta = 0)
==>
begin
  done_valid := false;
  undefine done;
end;

rule "finished slot sent as a slot frame"
  done_valid & normal & done.delta != 0 & can_issue()
  & !fallback_pending[0] & !fallback_pending[1]
  & (PLANT = 6 | (!outstanding[0] & !outstanding[1]))
==>
begin
  for l : Link do
    send(l, SLOT);
    outstanding[l] := true;
  endfor;
  done_valid := false;
  undefine done;
end;

rule "fallback or abort commanded on both links"
  !FIX_PER_LINK_FALLBACK & fallback_pending[0] & can_issue()
==>
begin
  for l : Link do
    send_fallback(l);
  endfor;
end;

ruleset l : Link do
  rule "fallback or abort commanded on one link"
    FIX_PER_LINK_FALLBACK & fallback_pending[l] & link_ready(l)
  ==>
  begin
    send_fallback(l);
  end;

  rule "framer done reaches the sequencer"
    done_pulse[l]
  ==>
  begin
    done_pulse[l] := false;
    clear_outstanding(l);
  end;
endruleset;


-- slot boundary, once both framers have had the chance to send

rule "slot boundary"
  links_settled()
==>
begin
  -- sequencer
  if done_valid & done.delta > 0 then
    done.delta := done.delta - 1;
  endif;
  if !normal & !wants_fallback() then
    normal := true;
  elsif !normal then
    for l : Link do
      fallback_pending[l] := true;
    endfor;
  endif;

  -- devices, where a device behind a link in reset cannot be reached and
  -- is left out of the checks
  for l : Link do
    if PLANT = 2 & l = 1 & device[l].queue[1].valid & !device[l].queue[2].valid then
      device[l].queue[2] := device[l].queue[1];
      device[l].queue[1].valid := false;
      undefine device[l].queue[1].stale;
    endif;
    if device[l].queue[1].valid then
      if checked(1) & device[l].queue[1].stale & !in_reset(l) then
        error "weights finished before a reference fault applied after it";
      endif;
      device[l].holding := HOLD_WEIGHTS;
      device[l].age := 0;
    elsif device[l].holding = HOLD_WEIGHTS & device[l].age < 2 then
      device[l].age := device[l].age + 1;
    endif;
    device[l].queue[1] := device[l].queue[2];
    device[l].queue[2].valid := false;
    undefine device[l].queue[2].stale;
  endfor;

  if checked(2) & !link_reset & device[0].holding != device[1].holding then
    error "one link holds the fallback and the other weights";
  endif;
  if checked(7) & !link_reset & device[0].holding = HOLD_WEIGHTS
     & device[1].holding = HOLD_WEIGHTS & device[0].age != device[1].age then
    error "the links hold the weights of different slots";
  endif;
  if checked(3) & !reference_good then
    for l : Link do
      if !in_reset(l) & device[l].holding != HOLD_FALLBACK then
        error "a link holds weights at a boundary while the reference is bad";
      endif;
    endfor;
  endif;
end;


-- link_framer and the device behind it

ruleset l : Link do
  rule "command reaches the framer"
    command[l].state = FLIGHT
  ==>
  begin
    switch command[l].kind
    case SLOT:
      if checked(4) & framer[l].slot_pending then
        error "slot command while the framer holds one";
      endif;
      framer[l].slot_pending := true;
      framer[l].pending := command[l].frame;
    case FALLBACK:
      if framer[l].fallback_pending = 0 then
        framer[l].fallback_pending := 1;
      endif;
      if (framer[l].state = F_HEAD | framer[l].state = F_PAYLOAD) & !framer[l].frame_slot then
        if framer[l].state = F_HEAD then
          framer[l].abort_request := true;
        else
          framer_to(l, F_ABORT);
        endif;
      endif;
    case ABORT:
      if PLANT != 3 then
        framer[l].fallback_pending := 2;
      endif;
      if framer[l].slot_pending then
        done_pulse[l] := true;
        drop_pending(l);
      endif;
      switch framer[l].state
      case F_HEAD:
        framer[l].abort_request := true;
      case F_PAYLOAD:
        if framer[l].frame_slot then
          done_pulse[l] := true;
        endif;
        framer_to(l, F_ABORT);
      endswitch;
    endswitch;
    clear_command(l);
  end;

  rule "framer starts a frame"
    !in_reset(l) & framer[l].state = F_IDLE
    & (framer[l].fallback_pending > 0 | framer[l].slot_pending)
  ==>
  begin
    framer[l].abort_request := false;
    framer[l].state := F_HEAD;
    if framer[l].fallback_pending > 0 then
      framer[l].fallback_pending := framer[l].fallback_pending - 1;
      framer[l].frame_slot := false;
      undefine framer[l].frame;
    else
      framer[l].frame_slot := true;
      framer[l].frame := framer[l].pending;
      drop_pending(l);
    endif;
  end;

  rule "framer ends a header"
    !in_reset(l) & framer[l].state = F_HEAD
    & !(PLANT = 5 & l = 1 & !framer[l].frame_slot)
  ==>
  begin
    if framer[l].abort_request then
      framer[l].abort_request := false;
      if framer[l].frame_slot then
        done_pulse[l] := true;
      endif;
      framer_to(l, F_ABORT);
    else
      framer[l].state := F_PAYLOAD;
    endif;
  end;

  rule "framer ends a payload"
    !in_reset(l) & framer[l].state = F_PAYLOAD
  ==>
  begin
    if framer[l].frame_slot & PLANT != 4 then
      done_pulse[l] := true;
    endif;
    framer[l].state := F_CRC;
  end;

  rule "framer ends a CRC"
    !in_reset(l) & framer[l].state = F_CRC
  ==>
  begin
    device_takes(l);
    framer_to(l, F_IDLE);
  end;

  -- the device drops the frame in progress at the abort word
  rule "framer ends the abort words"
    !in_reset(l) & framer[l].state = F_ABORT
  ==>
  begin
    framer[l].abort_request := false;
    framer_to(l, F_IDLE);
  end;
endruleset;


-- properties beyond the errors above

liveness "a reference fault reaches both devices"
  !checked(5) | (!owed[0] & !owed[1]);

liveness "the links can always go quiet"
  !checked(6) | quiet();
