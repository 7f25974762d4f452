-- ----------------------------------------------------------------------------
-- protocol_messages.m    Training, ring bridge, commit and resets as messages
-- ----------------------------------------------------------------------------

-- Sets are tracked by tag. A trained tag k is the c(-3)..c(+1) result of
-- partner request k, and a ring tag k is the shadow (ring taps and limits)
-- after ring access k. Tag 0 is the preset, or the reset shadow.

const
  NREQ         : 2;
  NACC         : 3;
  MAIN_RESETS  : 1;
  RING_RESETS  : 1;

  -- Bridge choices. HOLD_RESPONSE: the response register changes only with
  -- ack_toggle, where false holds RESET in it through a main reset.
  -- RESET_NOTICE: the first transfer after a main reset is answered RESET.
  -- RESET_SYNC and RESET_HELD clear the req_toggle synchronizer on a main
  -- reset and the held request on a ring reset.
  HOLD_RESPONSE : true;
  RESET_NOTICE  : true;
  RESET_SYNC    : false;
  RESET_HELD    : false;

type
  req_id_t  : 0 .. NREQ;
  acc_id_t  : 0 .. NACC;
  view_t    : 0 .. NACC + 1;
  phase_t   : enum { RUN, SEEN, LOGIC };
  kind_t    : enum { K_WRITE, K_READ, K_APPLY, K_PRESET, K_COMMIT };
  answer_t  : enum { A_NONE, A_OK, A_RESET };
  node_t    : enum { N_IDLE, N_HELD, N_WAIT };
  engine_t  : enum { E_IDLE, E_ACCEPTED, E_READ };

  tap_set_t : record
    trained : req_id_t;
    ring    : acc_id_t;
  end;

  -- id is kept for the checks only
  response_t : record
    status : answer_t;
    id     : acc_id_t;
    data   : acc_id_t;
  end;

  access_t : record
    kind       : kind_t;
    raised     : boolean;
    executed   : boolean;
    answer     : answer_t;
    taken      : boolean;
    discarded  : boolean;
    main_reset : boolean;
  end;

var
  -- main domain
  main_phase   : phase_t;
  main_resets  : 0 .. MAIN_RESETS;
  shadow       : acc_id_t;
  pending      : tap_set_t;
  bcast        : tap_set_t;
  tile         : array [0 .. 1] of tap_set_t;
  tile_load    : boolean;
  commit_armed : boolean;
  engine       : engine_t;
  engine_id    : req_id_t;
  engine_read  : tap_set_t;
  sync_req     : array [1 .. 2] of boolean;
  ack_toggle   : boolean;
  response     : response_t;
  waiting      : acc_id_t;
  reset_seen   : boolean;

  -- ring domain
  ring_phase   : phase_t;
  ring_resets  : 0 .. RING_RESETS;
  node         : node_t;
  node_id      : acc_id_t;
  req_toggle   : boolean;
  held_id      : acc_id_t;
  sync_ack     : array [1 .. 2] of boolean;

  -- partner and ring master
  sent         : req_id_t;
  outstanding  : boolean;
  status_valid : boolean;
  status_id    : req_id_t;
  issued       : acc_id_t;

  -- observers
  access       : array [1 .. NACC] of access_t;
  existed      : array [req_id_t] of array [acc_id_t] of boolean;
  granted      : array [1 .. NREQ] of boolean;
  discards     : 0 .. NACC;
  reset_unseen : boolean;
  shadow_view  : view_t;
  applied_view : view_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function main_running() : boolean;
begin
  return main_phase != LOGIC;
end;

function ring_running() : boolean;
begin
  return ring_phase != LOGIC;
end;

function command_waiting() : boolean;
begin
  return waiting != 0
       & (access[waiting].kind = K_APPLY | access[waiting].kind = K_PRESET);
end;

function trn_req_ready() : boolean;
begin
  return main_phase = RUN & engine = E_IDLE & !command_waiting();
end;

function ring_in_ready() : boolean;
begin
  return ring_phase = RUN & node = N_IDLE;
end;

procedure write_pending(trained : req_id_t; ring : acc_id_t);
begin
  pending.trained := trained;
  pending.ring    := ring;
  existed[trained][ring] := true;
end;

procedure load_preset();
begin
  write_pending(0, 0);
  bcast.trained := 0;
  bcast.ring    := 0;
  for t : 0 .. 1 do
    tile[t] := bcast;
  end;
end;

-- The only place where ack_toggle moves and, with HOLD_RESPONSE, the only
-- place where the response register is written.
procedure answer(id : acc_id_t; status : answer_t; data : acc_id_t);
begin
  assert "ack_toggle flips with no transfer to answer"
    id != 0 & access[id].raised & access[id].answer = A_NONE;
  if status = A_RESET then
    assert "access answered RESET though it took effect"
      !access[id].executed | access[id].main_reset;
    assert "access answered RESET with no main reset since the last OK"
      reset_unseen;
  end;
  if status = A_OK then
    reset_unseen := false;
  end;
  access[id].answer := status;
  ack_toggle        := !ack_toggle;
  response.status   := status;
  response.id       := id;
  if status = A_OK & access[id].kind != K_WRITE & access[id].kind != K_PRESET then
    response.data := data;
  else
    undefine response.data;
  end;
end;

procedure clear_engine();
begin
  engine := E_IDLE;
  undefine engine_id;
  undefine engine_read;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "both domains out of reset"
begin
  main_phase   := RUN;
  main_resets  := 0;
  shadow       := 0;
  for t : req_id_t do
    for r : acc_id_t do
      existed[t][r] := false;
    end;
  end;
  load_preset();
  tile_load    := false;
  commit_armed := false;
  clear_engine();
  for i : 1 .. 2 do
    sync_req[i] := false;
    sync_ack[i] := false;
  end;
  ack_toggle   := false;
  undefine response;
  waiting      := 0;
  reset_seen   := false;

  ring_phase   := RUN;
  ring_resets  := 0;
  node         := N_IDLE;
  node_id      := 0;
  req_toggle   := false;
  held_id      := 0;

  sent         := 0;
  outstanding  := false;
  status_valid := false;
  undefine status_id;
  issued       := 0;

  for i : 1 .. NACC do
    undefine access[i].kind;
    access[i].raised     := false;
    access[i].executed   := false;
    access[i].answer     := A_NONE;
    access[i].taken      := false;
    access[i].discarded  := false;
    access[i].main_reset := false;
  end;
  for k : 1 .. NREQ do
    granted[k] := false;
  end;
  discards     := 0;
  reset_unseen := false;
  shadow_view  := 0;
  applied_view := 0;
end;

-- ----------------------------------------------------------------------------
-- Partner and training engine
-- ----------------------------------------------------------------------------

rule "partner request accepted"
  trn_req_ready() & !outstanding & sent < NREQ
==>
begin
  sent        := sent + 1;
  outstanding := true;
  engine      := E_ACCEPTED;
  engine_id   := sent;
end;

rule "engine reads the pending set"
  main_running() & engine = E_ACCEPTED
==>
begin
  engine      := E_READ;
  engine_read := pending;
end;

ruleset accepted : boolean do
  rule "engine writes and sends the status"
    main_running() & engine = E_READ
  ==>
  begin
    assert "training write would overwrite ring-owned taps or limits"
      engine_read.ring = pending.ring;
    assert "trained taps changed between the engine read and write"
      engine_read.trained = pending.trained;
    if accepted then
      write_pending(engine_id, engine_read.ring);
      granted[engine_id] := true;
    end;
    assert "status sent over an unread status" !status_valid;
    status_valid := true;
    status_id    := engine_id;
    clear_engine();
  end;
end;

rule "partner takes the status"
  status_valid
==>
begin
  assert "status with no request outstanding" outstanding;
  assert "status for another request" status_id = sent;
  outstanding  := false;
  status_valid := false;
  undefine status_id;
end;

-- ----------------------------------------------------------------------------
-- Ring master and ring node
-- ----------------------------------------------------------------------------

ruleset kind : kind_t do
  rule "ring node accepts an access"
    ring_in_ready() & issued < NACC
  ==>
  begin
    issued              := issued + 1;
    access[issued].kind := kind;
    node                := N_HELD;
    node_id             := issued;
  end;
end;

rule "ring node raises req_toggle"
  ring_running() & node = N_HELD & req_toggle = sync_ack[2]
==>
begin
  req_toggle               := !req_toggle;
  held_id                  := node_id;
  access[node_id].raised   := true;
  node                     := N_WAIT;
end;

rule "ring node takes the response"
  ring_running() & node = N_WAIT & req_toggle = sync_ack[2]
==>
begin
  assert "response belongs to another access" response.id = node_id;
  assert "response taken before the main side answered"
    access[node_id].answer != A_NONE;
  assert "response taken differs from the answer"
    response.status = access[node_id].answer;
  access[node_id].taken := true;

  if response.status = A_RESET then
    shadow_view  := NACC + 1;
    applied_view := NACC + 1;
  else
    switch access[node_id].kind
    case K_WRITE:
      shadow_view := node_id;
    case K_APPLY:
      assert "apply answered OK loaded a shadow other than the one written"
        shadow_view = NACC + 1 | response.data = shadow_view;
      applied_view := response.data;
    case K_COMMIT:
      assert "commit answered OK committed other ring taps than applied"
        applied_view = NACC + 1 | response.data = applied_view;
    else
    end;
  end;

  node    := N_IDLE;
  node_id := 0;
end;

rule "ring clock samples ack_toggle"
  sync_ack[1] != ack_toggle | sync_ack[2] != sync_ack[1]
==>
begin
  if sync_ack[2] != sync_ack[1] then
    assert "ack_toggle arrives with no access outstanding"
      node = N_WAIT | discards > 0;
    if node != N_WAIT then
      discards := discards - 1;
    end;
  end;
  sync_ack[2] := sync_ack[1];
  sync_ack[1] := ack_toggle;
end;

-- ----------------------------------------------------------------------------
-- Main side of the bridge
-- ----------------------------------------------------------------------------

rule "main clock samples req_toggle"
  sync_req[1] != req_toggle | sync_req[2] != sync_req[1]
==>
begin
  sync_req[2] := sync_req[1];
  sync_req[1] := req_toggle;
end;

rule "main side executes a transfer"
  main_running() & sync_req[2] != ack_toggle & waiting = 0
==>
var
  id : acc_id_t;
begin
  id := held_id;
  assert "main side executes a transfer that was never raised"
    id != 0 & access[id].raised;
  assert "main side repeats a transfer"
    !access[id].executed & access[id].answer = A_NONE;

  -- The first transfer after a main reset is refused, so the ring side
  -- learns that the shadow and the pending set went back to reset values.
  if reset_seen then
    reset_seen := false;
    answer(id, A_RESET, 0);
  else
    switch access[id].kind
    case K_WRITE:
      access[id].executed := true;
      shadow := id;
      answer(id, A_OK, 0);
    case K_READ:
      access[id].executed := true;
      answer(id, A_OK, pending.ring);
    case K_COMMIT:
      commit_armed := true;
      waiting      := id;
    else
      waiting := id;
    end;
  end;
end;

rule "apply copies the shadow"
  main_running() & waiting != 0 & access[waiting].kind = K_APPLY
  & engine = E_IDLE
==>
begin
  access[waiting].executed := true;
  write_pending(pending.trained, shadow);
  answer(waiting, A_OK, shadow);
  waiting := 0;
end;

rule "ring preset loads the trained taps"
  main_running() & waiting != 0 & access[waiting].kind = K_PRESET
  & engine = E_IDLE
==>
begin
  access[waiting].executed := true;
  write_pending(0, pending.ring);
  answer(waiting, A_OK, 0);
  waiting := 0;
end;

-- ----------------------------------------------------------------------------
-- PCS words, commit and tile loads
-- ----------------------------------------------------------------------------

-- One rule is one PCS word. The tiles take the broadcast committed on the
-- previous word, before this word's strobe can change it.
ruleset frame : boolean do
  rule "PCS word"
    main_running()
    & (tile_load | commit_armed | frame & bcast != pending)
  ==>
  var
    strobe : boolean;
  begin
    if tile_load then
      for t : 0 .. 1 do
        tile[t] := bcast;
      end;
    end;

    strobe := frame | commit_armed;
    cover "frame and ring commit on one word" frame & commit_armed;
    if strobe then
      bcast := pending;
      if commit_armed then
        access[waiting].executed := true;
        answer(waiting, A_OK, bcast.ring);
        waiting      := 0;
        commit_armed := false;
      end;
    end;
    tile_load := strobe;
  end;
end;

-- ----------------------------------------------------------------------------
-- Main reset
-- ----------------------------------------------------------------------------

rule "main reset reaches the synchronizer output"
  main_phase = RUN & main_resets < MAIN_RESETS
==>
begin
  main_phase  := SEEN;
  main_resets := main_resets + 1;
end;

-- The logic resets three edges after trn_req_ready falls, and the engine
-- needs at most three to send its status, as the pipeline model shows.
rule "main logic resets"
  main_phase = SEEN & engine = E_IDLE
==>
begin
  main_phase := LOGIC;

  for i : 1 .. NACC do
    if access[i].executed then
      access[i].main_reset := true;
    end;
  end;

  reset_unseen := true;
  shadow := 0;
  load_preset();
  tile_load    := false;
  commit_armed := false;
  clear_engine();
  waiting      := 0;

  if !HOLD_RESPONSE then
    assert "held response changes while the ring side may sample it"
      !(node = N_WAIT & ack_toggle = req_toggle & response.status = A_OK);
    response.status := A_RESET;
    undefine response.data;
  end;
  if RESET_NOTICE then
    reset_seen := true;
  end;
  if RESET_SYNC then
    sync_req[1] := false;
    sync_req[2] := false;
  end;
end;

rule "main side copies req_toggle in reset"
  main_phase = LOGIC & sync_req[2] != ack_toggle
==>
begin
  answer(held_id, A_RESET, 0);
end;

-- The copy runs on every reset cycle, so a toggle that reached the
-- synchronizer output during the reset is answered before release.
rule "main reset released"
  main_phase = LOGIC & sync_req[2] = ack_toggle
==>
begin
  main_phase := RUN;
end;

-- ----------------------------------------------------------------------------
-- Ring reset
-- ----------------------------------------------------------------------------

rule "ring reset reaches the synchronizer output"
  ring_phase = RUN & ring_resets < RING_RESETS
==>
begin
  ring_phase  := SEEN;
  ring_resets := ring_resets + 1;
end;

rule "ring logic resets"
  ring_phase = SEEN
==>
begin
  ring_phase := LOGIC;
  if node = N_WAIT then
    access[node_id].discarded := true;
    if req_toggle != sync_ack[2] then
      discards := discards + 1;
    end;
    shadow_view  := NACC + 1;
    applied_view := NACC + 1;
  end;
  if node = N_HELD then
    access[node_id].discarded := true;
  end;
  node    := N_IDLE;
  node_id := 0;
  if RESET_HELD then
    assert "held request changes while the main side may read it"
      req_toggle = ack_toggle;
    held_id := 0;
  end;
end;

rule "ring reset released"
  ring_phase = LOGIC
==>
begin
  ring_phase := RUN;
end;

-- ----------------------------------------------------------------------------
-- End of the bounded run
-- ----------------------------------------------------------------------------

function settled() : boolean;
begin
  return !outstanding & !status_valid & engine = E_IDLE
       & node = N_IDLE & waiting = 0
       & req_toggle = ack_toggle & sync_req[1] = req_toggle
       & sync_req[2] = req_toggle & sync_ack[1] = ack_toggle
       & sync_ack[2] = ack_toggle & main_phase = RUN & ring_phase = RUN
       & !tile_load & !commit_armed;
end;

function quiet() : boolean;
begin
  return settled() & sent = NREQ & issued = NACC;
end;

rule "all traffic done"
  quiet()
==>
begin
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "committed set never held by the pending register"
  existed[bcast.trained][bcast.ring];

invariant "active set never held by the pending register"
  forall t : 0 .. 1 do existed[tile[t].trained][tile[t].ring] end;

invariant "tiles differ on one output word"
  tile[0] = tile[1];

invariant "trn_req_ready high with a request in the engine"
  trn_req_ready() -> engine = E_IDLE & !command_waiting();

invariant "ring-owned taps in the pending set not from a shadow write"
  pending.ring = 0 | access[pending.ring].kind = K_WRITE;

invariant "trained taps changed by a request that was refused or not sent"
  pending.trained = 0 | granted[pending.trained];

invariant "raised access never answered"
  quiet() -> forall i : 1 .. NACC do
               access[i].raised -> access[i].answer != A_NONE
             end;

invariant "access answered but not taken by the ring side"
  quiet() -> forall i : 1 .. NACC do
               access[i].raised & !access[i].discarded -> access[i].taken
             end;

liveness "traffic can always settle" settled();

cover "write raised before a ring reset completes on the main side"
  exists i : 1 .. NACC do
    access[i].raised & access[i].kind = K_WRITE & access[i].discarded
    & access[i].executed
  end;

cover "access answered RESET"
  exists i : 1 .. NACC do access[i].answer = A_RESET end;

cover "apply waits for the engine"
  waiting != 0 & access[waiting].kind = K_APPLY & engine != E_IDLE;

cover "stale response ignored after a ring reset" discards > 0;
