-- ----------------------------------------------------------------------------
-- engine_pipeline.m    Training engine pipeline, apply and commit, by cycle
-- ----------------------------------------------------------------------------

-- The pending set is cut to c(+1), trained by the partner, and c(+2), owned by
-- the ring. c(0) stays at its scaled preset, so both limits see a cursor of 3.

const
  TAP_MIN     : -2;
  TAP_MAX     : 1;
  CURSOR      : 3;
  PRESET_POST : 0;
  SWING_RESET : 7;
  EYE_RESET   : -9;
  RESET_MIN   : 4;
  RESET_DELAY : 3;

  -- trn_req_ready also falls while an apply or ring preset waits
  COMMAND_STALL : true;

type
  tap_t    : TAP_MIN .. TAP_MAX;
  wide_t   : TAP_MIN - 1 .. TAP_MAX + 1;
  mag_t    : 0 .. 3;
  swing_t  : 0 .. 12;
  eye_t    : -20 .. 3;
  op_t     : enum { OP_NONE, OP_HOLD, OP_INC, OP_DEC, OP_PRESET };
  status_t : enum { ST_OK, ST_RANGE, ST_SWING, ST_EYE };
  cmd_t    : enum { CMD_NONE, CMD_APPLY, CMD_PRESET };
  limit_index_t : 0 .. 2;

  tap_set_t : record
    post      : tap_t;
    ring      : tap_t;
    swing_max : swing_t;
    eye_min   : eye_t;
  end;

  taps_t : record
    post : tap_t;
    ring : tap_t;
  end;

  -- accept stage
  stage1_t : record
    valid : boolean;
    op    : op_t;
  end;

  -- read stage, with the sums from the magnitude tables
  stage2_t : record
    valid      : boolean;
    op         : op_t;
    cur_post   : tap_t;
    cand       : wide_t;
    ring       : tap_t;
    cur_swing  : swing_t;
    cand_swing : swing_t;
    cur_eye    : eye_t;
    cand_eye   : eye_t;
  end;

  -- evaluate stage, limits kept for the write-edge checks
  stage3_t : record
    valid     : boolean;
    op        : op_t;
    status    : status_t;
    cur_post  : tap_t;
    cand      : wide_t;
    ring      : tap_t;
    swing_max : swing_t;
    eye_min   : eye_t;
  end;

  status_out_t : record
    valid  : boolean;
    status : status_t;
    post   : tap_t;
  end;

var
  pending      : tap_set_t;
  bcast        : taps_t;
  s1           : stage1_t;
  s2           : stage2_t;
  s3           : stage3_t;
  sts          : status_out_t;
  ready_q      : boolean;
  cmd          : cmd_t;
  commit_armed : boolean;
  wait_edges   : 0 .. 7;
  rst_in       : boolean;
  rst_len      : 0 .. RESET_MIN;
  rst_sync     : array [1 .. 3] of boolean;
  rst_dly      : array [1 .. RESET_DELAY] of boolean;

-- ----------------------------------------------------------------------------
-- Tables and limit rules
-- ----------------------------------------------------------------------------

function magnitude(x : wide_t) : mag_t;
begin
  if x < 0 then return -x; else return x; end;
end;

function swing_of(post : wide_t; ring : tap_t) : swing_t;
begin
  return CURSOR + magnitude(post) + magnitude(ring);
end;

function eye_of(post : wide_t; ring : tap_t) : eye_t;
begin
  return CURSOR - 3 * magnitude(post) - 3 * magnitude(ring);
end;

function in_range(x : wide_t) : boolean;
begin
  return x >= TAP_MIN & x <= TAP_MAX;
end;

function stepped(op : op_t; post : tap_t) : wide_t;
begin
  switch op
  case OP_INC:    return post + 1;
  case OP_DEC:    return post - 1;
  case OP_PRESET: return PRESET_POST;
  else            return post;
  end;
end;

-- Reference outcome, written from the rule text and not from the stage logic
function expected(cur : tap_t; cand : wide_t; ring : tap_t;
                  swing_max : swing_t; eye_min : eye_t) : status_t;
var
  old_swing : swing_t;
  new_swing : swing_t;
  old_eye   : eye_t;
  new_eye   : eye_t;
begin
  if !in_range(cand) then return ST_RANGE; end;
  old_swing := swing_of(cur, ring);
  new_swing := swing_of(cand, ring);
  old_eye   := eye_of(cur, ring);
  new_eye   := eye_of(cand, ring);
  if (old_swing <= swing_max & new_swing > swing_max)
   | (old_swing > swing_max & new_swing > old_swing) then
    return ST_SWING;
  end;
  if (old_eye >= eye_min & new_eye < eye_min)
   | (old_eye < eye_min & new_eye < old_eye) then
    return ST_EYE;
  end;
  return ST_OK;
end;

-- ----------------------------------------------------------------------------
-- Ports and conditions
-- ----------------------------------------------------------------------------

function logic_reset() : boolean;
begin
  return rst_dly[RESET_DELAY];
end;

function trn_req_ready() : boolean;
begin
  return ready_q & !rst_sync[3];
end;

function engine_idle() : boolean;
begin
  return !s1.valid & !s2.valid & !s3.valid;
end;

function command_fires() : boolean;
begin
  return !logic_reset() & cmd != CMD_NONE & engine_idle();
end;

function swing_choice(i : limit_index_t) : swing_t;
begin
  switch i
  case 0:  return SWING_RESET;
  case 1:  return 5;
  else     return 4;
  end;
end;

function eye_choice(i : limit_index_t) : eye_t;
begin
  switch i
  case 0:  return EYE_RESET;
  case 1:  return -3;
  else     return 0;
  end;
end;

procedure load_preset();
begin
  pending.post      := PRESET_POST;
  pending.ring      := 0;
  pending.swing_max := SWING_RESET;
  pending.eye_min   := EYE_RESET;
  bcast.post        := PRESET_POST;
  bcast.ring        := 0;
end;

procedure clear_stages();
begin
  s1.valid := false;
  undefine s1.op;
  s2.valid := false;
  undefine s2.op;
  undefine s2.cur_post;
  undefine s2.cand;
  undefine s2.ring;
  undefine s2.cur_swing;
  undefine s2.cand_swing;
  undefine s2.cur_eye;
  undefine s2.cand_eye;
  s3.valid := false;
  undefine s3.op;
  undefine s3.status;
  undefine s3.cur_post;
  undefine s3.cand;
  undefine s3.ring;
  undefine s3.swing_max;
  undefine s3.eye_min;
end;

procedure clear_status();
begin
  sts.valid := false;
  undefine sts.status;
  undefine sts.post;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "out of reset"
begin
  load_preset();
  clear_stages();
  clear_status();
  ready_q      := true;
  cmd          := CMD_NONE;
  commit_armed := false;
  wait_edges   := 0;
  rst_in       := false;
  rst_len      := 0;
  for i : 1 .. 3 do
    rst_sync[i] := false;
  end;
  for i : 1 .. RESET_DELAY do
    rst_dly[i] := false;
  end;
end;

-- ----------------------------------------------------------------------------
-- Environment between edges
-- ----------------------------------------------------------------------------

-- Reset is asserted only while c(+2) and the limits hold their reset values,
-- to keep the state count down. Nothing on the reset path reads them.
rule "rst_n asserted"
  !rst_in & pending.ring = 0 & pending.swing_max = SWING_RESET
  & pending.eye_min = EYE_RESET
==>
begin
  rst_in  := true;
  rst_len := 0;
end;

rule "rst_n released"
  rst_in & rst_len = RESET_MIN
==>
begin
  rst_in  := false;
  rst_len := 0;
end;

-- A ring command arriving here was seen by the bridge on the edge just taken.
ruleset command : cmd_t do
  rule "ring command reaches the main side"
    command != CMD_NONE & cmd = CMD_NONE & !logic_reset()
  ==>
  begin
    cmd := command;
  end;
end;

rule "ring commit now reaches the main side"
  !commit_armed & !logic_reset()
==>
begin
  commit_armed := true;
end;

-- ----------------------------------------------------------------------------
-- Main clock edge
-- ----------------------------------------------------------------------------

procedure clock_edge(op : op_t; frame : boolean; apply_ring : tap_t;
                     apply_swing : swing_t; apply_eye : eye_t);
var
  n_pending : tap_set_t;
  n_bcast   : taps_t;
  n_s1      : stage1_t;
  n_s2      : stage2_t;
  n_s3      : stage3_t;
  n_sts     : status_out_t;
  accept    : boolean;
  fires     : boolean;
  strobe    : boolean;
  writes    : boolean;
  cand      : wide_t;
  status    : status_t;
begin
  if logic_reset() then

    -- logic reset
    assert "request still in flight when the logic resets" engine_idle();
    load_preset();
    clear_stages();
    clear_status();
    ready_q      := false;
    cmd          := CMD_NONE;
    commit_armed := false;
    wait_edges   := 0;

  else

    accept := op != OP_NONE;
    fires  := command_fires();
    strobe := frame | commit_armed;
    writes := s3.valid & s3.status = ST_OK;

    assert "a command and the engine write the pending set on one edge"
      !(fires & writes);

    -- write stage checks against the set as it stands at the write edge
    if s3.valid then
      assert "pending set changed between the read and the write"
        s3.cur_post = pending.post & s3.ring = pending.ring
        & s3.swing_max = pending.swing_max & s3.eye_min = pending.eye_min;
      assert "candidate does not follow the request"
        s3.cand = stepped(s3.op, pending.post);
      assert "status differs from the range and limit rules"
        s3.status = expected(pending.post, s3.cand, pending.ring,
                             pending.swing_max, pending.eye_min);
      assert "a range error is not reported as one"
        (s3.status = ST_RANGE) = !in_range(s3.cand);
      assert "an in-range candidate that meets both limits was refused"
        (in_range(s3.cand)
         & swing_of(s3.cand, pending.ring) <= pending.swing_max
         & eye_of(s3.cand, pending.ring) >= pending.eye_min) -> writes;
      if writes then
        assert "an accepted step newly breaks the swing limit"
          swing_of(s3.cur_post, pending.ring) <= pending.swing_max
            -> swing_of(s3.cand, pending.ring) <= pending.swing_max;
        assert "an accepted step moves further past the swing limit"
          swing_of(s3.cand, pending.ring) <= pending.swing_max
          | swing_of(s3.cand, pending.ring) <= swing_of(s3.cur_post, pending.ring);
        assert "an accepted step newly breaks the eye limit"
          eye_of(s3.cur_post, pending.ring) >= pending.eye_min
            -> eye_of(s3.cand, pending.ring) >= pending.eye_min;
        assert "an accepted step moves further past the eye limit"
          eye_of(s3.cand, pending.ring) >= pending.eye_min
          | eye_of(s3.cand, pending.ring) >= eye_of(s3.cur_post, pending.ring);
        cover "recovery step accepted over a tightened swing limit"
          swing_of(s3.cur_post, pending.ring) > pending.swing_max;
        cover "recovery step accepted under a tightened eye limit"
          eye_of(s3.cur_post, pending.ring) < pending.eye_min;
      end;
      cover "step refused for moving further past the swing limit"
        s3.status = ST_SWING
        & swing_of(s3.cur_post, pending.ring) > pending.swing_max;
      cover "step refused for moving further past the eye limit"
        s3.status = ST_EYE
        & eye_of(s3.cur_post, pending.ring) < pending.eye_min;
      cover "step refused for leaving the tap range" s3.status = ST_RANGE;
    end;

    -- collisions
    cover "apply and an acceptance on one edge" fires & cmd = CMD_APPLY & accept;
    cover "ring preset and an acceptance on one edge"
      fires & cmd = CMD_PRESET & accept;
    cover "commit strobe on a training write edge" strobe & writes;
    cover "commit strobe on an apply edge" strobe & fires & cmd = CMD_APPLY;
    cover "commit strobe on a read edge" strobe & s1.valid;
    cover "apply on the edge after a write"
      fires & cmd = CMD_APPLY & sts.valid & sts.status = ST_OK;
    cover "frame and ring commit on one word" frame & commit_armed;

    -- commit
    n_bcast := bcast;
    if strobe then
      n_bcast.post := pending.post;
      n_bcast.ring := pending.ring;
    end;

    -- pending set writers
    n_pending := pending;
    if writes then
      n_pending.post := s3.cand;
      n_pending.ring := s3.ring;
    end;
    if fires & cmd = CMD_APPLY then
      n_pending.ring      := apply_ring;
      n_pending.swing_max := apply_swing;
      n_pending.eye_min   := apply_eye;
    end;
    if fires & cmd = CMD_PRESET then
      n_pending.post := PRESET_POST;
    end;

    -- status
    if s3.valid then
      n_sts.valid  := true;
      n_sts.status := s3.status;
      if writes then
        n_sts.post := s3.cand;
      else
        n_sts.post := s3.cur_post;
      end;
    else
      n_sts.valid := false;
      undefine n_sts.status;
      undefine n_sts.post;
    end;

    -- evaluate
    if s2.valid then
      if !in_range(s2.cand) then
        status := ST_RANGE;
      elsif (s2.cur_swing <= pending.swing_max & s2.cand_swing > pending.swing_max)
          | (s2.cur_swing > pending.swing_max & s2.cand_swing > s2.cur_swing) then
        status := ST_SWING;
      elsif (s2.cur_eye >= pending.eye_min & s2.cand_eye < pending.eye_min)
          | (s2.cur_eye < pending.eye_min & s2.cand_eye < s2.cur_eye) then
        status := ST_EYE;
      else
        status := ST_OK;
      end;
      n_s3.valid     := true;
      n_s3.op        := s2.op;
      n_s3.status    := status;
      n_s3.cur_post  := s2.cur_post;
      n_s3.cand      := s2.cand;
      n_s3.ring      := s2.ring;
      n_s3.swing_max := pending.swing_max;
      n_s3.eye_min   := pending.eye_min;
    else
      n_s3.valid := false;
      undefine n_s3.op;
      undefine n_s3.status;
      undefine n_s3.cur_post;
      undefine n_s3.cand;
      undefine n_s3.ring;
      undefine n_s3.swing_max;
      undefine n_s3.eye_min;
    end;

    -- read and form the candidate
    if s1.valid then
      switch s1.op
      case OP_INC:    cand := pending.post + 1;
      case OP_DEC:    cand := pending.post - 1;
      case OP_PRESET: cand := PRESET_POST;
      else            cand := pending.post;
      end;
      n_s2.valid      := true;
      n_s2.op         := s1.op;
      n_s2.cur_post   := pending.post;
      n_s2.cand       := cand;
      n_s2.ring       := pending.ring;
      n_s2.cur_swing  := CURSOR + magnitude(pending.post) + magnitude(pending.ring);
      n_s2.cand_swing := CURSOR + magnitude(cand) + magnitude(pending.ring);
      n_s2.cur_eye    := CURSOR - 3 * (magnitude(pending.post) + magnitude(pending.ring));
      n_s2.cand_eye   := CURSOR - 3 * (magnitude(cand) + magnitude(pending.ring));
    else
      n_s2.valid := false;
      undefine n_s2.op;
      undefine n_s2.cur_post;
      undefine n_s2.cand;
      undefine n_s2.ring;
      undefine n_s2.cur_swing;
      undefine n_s2.cand_swing;
      undefine n_s2.cur_eye;
      undefine n_s2.cand_eye;
    end;

    -- accept
    n_s1.valid := accept;
    if accept then
      n_s1.op := op;
    else
      undefine n_s1.op;
    end;

    -- update
    pending := n_pending;
    bcast   := n_bcast;
    s1      := n_s1;
    s2      := n_s2;
    s3      := n_s3;
    sts     := n_sts;
    if fires then
      cmd := CMD_NONE;
    end;
    if cmd = CMD_NONE then
      wait_edges := 0;
    else
      wait_edges := wait_edges + 1;
    end;
    if strobe then
      commit_armed := false;
    end;
    ready_q := engine_idle() & (cmd = CMD_NONE | !COMMAND_STALL);

  end;

  -- reset synchronizer and delay line, never reset themselves
  for i := RESET_DELAY to 2 by -1 do
    rst_dly[i] := rst_dly[i - 1];
  end;
  rst_dly[1]  := rst_sync[3];
  rst_sync[3] := rst_sync[2];
  rst_sync[2] := rst_sync[1];
  rst_sync[1] := rst_in;
  if rst_in & rst_len < RESET_MIN then
    rst_len := rst_len + 1;
  end;
end;

ruleset op : op_t; frame : boolean do
  rule "clk edge"
    (op = OP_NONE | trn_req_ready()) & !(command_fires() & cmd = CMD_APPLY)
  ==>
  begin
    clock_edge(op, frame, 0, SWING_RESET, EYE_RESET);
  end;
end;

-- The shadow contents are chosen as the apply fires, because nothing reads
-- the shadow before an apply.
ruleset op : op_t; frame : boolean; ring : tap_t;
        swing_index : limit_index_t; eye_index : limit_index_t do
  rule "clk edge with apply"
    (op = OP_NONE | trn_req_ready()) & command_fires() & cmd = CMD_APPLY
  ==>
  begin
    clock_edge(op, frame, ring, swing_choice(swing_index),
               eye_choice(eye_index));
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "status differs from the set written"
  sts.valid -> pending.post = sts.post;

invariant "trn_req_ready high while the logic is in reset"
  trn_req_ready() -> (!logic_reset() & !rst_sync[3]);

invariant "trn_req_ready high while the engine is busy"
  trn_req_ready() -> engine_idle();

invariant "two requests in the pipeline at once"
  (s1.valid -> !s2.valid & !s3.valid) & (s2.valid -> !s3.valid);

cover "request in flight as the reset synchronizer output rises"
  rst_sync[3] & !rst_dly[1] & !engine_idle();

cover "reset of the minimum length" rst_in & rst_len = RESET_MIN;

invariant "apply or ring preset waits more than three edges"
  wait_edges <= 3;
