-- Connection table messages between lanes, ACK decoder, register port and one bank

const
  LANES: 2;
  CONNS: 2;
  PACKETS: 3;
  LANE_DEPTH: 2;
  ACK_FRAMES: 1;
  COMMANDS: 2;

  -- Scaled encoding limits: PN_TOP stands for 2^60 - 1 and UNACK_LIMIT for 2^31.
  PN_TOP: 3;
  UNACK_LIMIT: 3;

type
  Lane: 0..LANES-1;
  Conn: 0..CONNS-1;
  Seq: 0..PACKETS-1;
  SeqCount: 0..PACKETS;
  Pn: 0..PN_TOP;
  DcidLen: 0..1;
  Slot: 0..LANE_DEPTH-1;
  SlotCount: 0..LANE_DEPTH;
  SweepIndex: 0..CONNS;
  Unacked: 0..PN_TOP+1;

  Word: record
    pn: Pn;
    largest: Pn;
    acked: boolean;
    dcid_len: DcidLen;
    valid: boolean;
    conn_error: boolean;
  end;

  MessageKind: enum { LANE_REQ, LANE_OP, LANE_RSP, ACK_REQ, ACK_DONE, CFG_REQ, CFG_RSP };
  Command: enum { CMD_READ, CMD_WRITE, CMD_INIT };

  -- flag is the drop (LANE_RSP), ignored (ACK_DONE) or refused (CFG_RSP) bit.
  Message: record
    kind: MessageKind;
    lane: Lane;
    seq: Seq;
    conn: Conn;
    pn: Pn;
    flag: boolean;
    command: Command;
    word: Word;
  end;

  Packet: record
    seq: Seq;
    conn: Conn;
  end;

  LaneState: record
    queue: array [Slot] of Packet;
    count: SlotCount;
    requested: SlotCount;
  end;

  Assignment: record
    conn: Conn;
    pn: Pn;
  end;

var
  -- Replay engine and lanes
  dealt: SeqCount;
  packets_left: SeqCount;
  lane: array [Lane] of LaneState;

  -- Front end: one holding register per lane, sequence-ordered grant
  hold: array [Lane] of Message;
  next_seq: SeqCount;

  -- Bank inputs and outputs, one message each
  lane_op: Message;
  ack_req: Message;
  cfg_req: Message;
  lane_rsp: array [Lane] of Message;
  ack_done: Message;
  cfg_rsp: Message;

  -- ACK decoder and register port
  ack_busy: boolean;
  ack_left: 0..ACK_FRAMES;
  cfg_busy: boolean;
  cfg_command: Command;
  cfg_conn: Conn;
  cfg_left: 0..COMMANDS;

  -- Bank: live words
  live: array [Conn] of Word;
  sweeping: boolean;
  sweep_index: SweepIndex;

  -- Core reset budget
  resets_left: 0..1;

  -- Reference state
  spec: array [Conn] of Word;
  session: array [Conn] of boolean;
  assigned: array [Seq] of Assignment;
  largest_floor: array [Conn] of Pn;

-- Bank helpers

function unacked(w: Word): Unacked;
begin
  if w.acked then
    return w.pn - w.largest;
  end;
  return w.pn + 1;
end;

function same_state(w: Word; reference: Word): boolean;
begin
  return w = reference;
end;

-- Live word operations, shared by the bank and the reference

function lane_drop(w: Word): boolean;
begin
  return !w.valid | w.conn_error | unacked(w) >= UNACK_LIMIT;
end;

function lane_update(w: Word): Word;
var
  result: Word;
begin
  result := w;
  if !w.valid | w.conn_error then
    return result;
  end;
  if unacked(w) >= UNACK_LIMIT then
    result.conn_error := true;
    return result;
  end;

  -- The last packet number is sent, and the error flag takes the place of the increment.
  if w.pn = PN_TOP then
    result.conn_error := true;
    return result;
  end;
  result.pn := w.pn + 1;
  return result;
end;

function ack_ignored(w: Word; largest: Pn): boolean;
begin
  return !w.valid | largest >= w.pn;
end;

function ack_update(w: Word; largest: Pn): Word;
var
  result: Word;
begin
  result := w;
  if ack_ignored(w, largest) then
    return result;
  end;
  if !w.acked | largest > w.largest then
    result.largest := largest;
  end;
  result.acked := true;
  return result;
end;

function cfg_refused(w: Word; command: Command): boolean;
begin
  return command = CMD_INIT & w.valid;
end;

function cfg_update(w: Word; command: Command; staged: Word): Word;
var
  result: Word;
begin
  result := w;
  switch command
  case CMD_WRITE:
    result.dcid_len := staged.dcid_len;
    result.valid := staged.valid;
  case CMD_INIT:
    if !w.valid then
      result := staged;
      result.valid := true;
      result.conn_error := false;
    end;
  end;
  return result;
end;

-- Core reset

function zero_word(): Word;
var
  w: Word;
begin
  w.pn := 0;
  w.largest := 0;
  w.acked := false;
  w.dcid_len := 0;
  w.valid := false;
  w.conn_error := false;
  return w;
end;

procedure core_reset();
begin
  dealt := 0;
  for l: Lane do
    undefine lane[l].queue;
    lane[l].count := 0;
    lane[l].requested := 0;
    undefine hold[l];
    undefine lane_rsp[l];
  end;
  next_seq := 0;
  undefine lane_op;
  undefine ack_req;
  undefine cfg_req;
  undefine ack_done;
  undefine cfg_rsp;
  ack_busy := false;
  cfg_busy := false;
  undefine cfg_command;
  undefine cfg_conn;
  for c: Conn do
    session[c] := false;
    undefine largest_floor[c];
  end;
  sweeping := true;
  sweep_index := 0;
  undefine assigned;
end;

-- Power-up with random valid and error flags in the live macro

ruleset valid0: boolean; valid1: boolean; error0: boolean; with_reset: 0..1 do
  startstate "power up"
    core_reset();
    for c: Conn do
      live[c].pn := 1;
      live[c].largest := 0;
      live[c].acked := false;
      live[c].dcid_len := 0;
      live[c].conn_error := false;
      spec[c] := zero_word();
    end;
    live[0].valid := valid0;
    live[1].valid := valid1;
    live[0].conn_error := error0;
    packets_left := PACKETS;
    ack_left := ACK_FRAMES;
    cfg_left := COMMANDS;
    resets_left := with_reset;
  end;
end;

-- Reset sweep

rule "sweep step" sweeping ==>
begin
  live[sweep_index] := zero_word();
  sweep_index := sweep_index + 1;
  if sweep_index = CONNS then
    sweeping := false;
    undefine sweep_index;
  end;
end;

rule "core reset" resets_left > 0 ==>
begin
  resets_left := resets_left - 1;
  core_reset();
  for c: Conn do
    spec[c] := zero_word();
  end;
end;

-- Replay engine deals packets in sequence order

ruleset l: Lane; c: Conn do
  rule "deal packet" packets_left > 0 & lane[l].count < LANE_DEPTH ==>
  begin
    lane[l].queue[lane[l].count].seq := dealt;
    lane[l].queue[lane[l].count].conn := c;
    lane[l].count := lane[l].count + 1;
    dealt := dealt + 1;
    packets_left := packets_left - 1;
  end;
end;

-- Lane raises the request of its next packet

ruleset l: Lane do
  rule "lane request" !sweeping & lane[l].requested < lane[l].count & isundefined(hold[l].kind) ==>
  begin
    hold[l].kind := LANE_REQ;
    hold[l].lane := l;
    hold[l].seq := lane[l].queue[lane[l].requested].seq;
    hold[l].conn := lane[l].queue[lane[l].requested].conn;
    lane[l].requested := lane[l].requested + 1;
  end;
end;

-- Front end grants only the next sequence number

ruleset l: Lane do
  rule "grant" !isundefined(hold[l].kind) & hold[l].seq = next_seq & isundefined(lane_op.kind) ==>
  begin
    if hold[l].kind != LANE_REQ then
      error "front end: unexpected message in a holding register";
    end;
    lane_op := hold[l];
    lane_op.kind := LANE_OP;
    undefine hold[l];
    next_seq := next_seq + 1;
  end;
end;

-- Lane takes its response

ruleset l: Lane do
  rule "lane response" !isundefined(lane_rsp[l].kind) ==>
  var
    message: Message;
  begin
    message := lane_rsp[l];
    undefine lane_rsp[l];
    if message.kind != LANE_RSP then
      error "lane: unexpected message";
    end;
    if lane[l].requested = 0 then
      error "lane: response with no request";
    end;
    if message.seq != lane[l].queue[0].seq then
      error "lane: response out of order";
    end;
    for s: Slot do
      if s + 1 < lane[l].count then
        lane[l].queue[s] := lane[l].queue[s + 1];
      end;
    end;
    undefine lane[l].queue[lane[l].count - 1];
    lane[l].count := lane[l].count - 1;
    lane[l].requested := lane[l].requested - 1;
  end;
end;

-- ACK decoder sends one frame at a time

ruleset c: Conn; largest: Pn do
  rule "ack frame" !sweeping & !ack_busy & ack_left > 0 & isundefined(ack_req.kind) ==>
  begin
    ack_req.kind := ACK_REQ;
    ack_req.conn := c;
    ack_req.pn := largest;
    ack_busy := true;
    ack_left := ack_left - 1;
  end;
end;

rule "ack done" !isundefined(ack_done.kind) ==>
begin
  if ack_done.kind != ACK_DONE | !ack_busy then
    error "ACK decoder: unexpected message";
  end;
  undefine ack_done;
  ack_busy := false;
end;

-- Register port: read, write from the staging registers, initialize

ruleset c: Conn do
  rule "register read" !sweeping & !cfg_busy & cfg_left > 0 & isundefined(cfg_req.kind) ==>
  begin
    cfg_req.kind := CFG_REQ;
    cfg_req.command := CMD_READ;
    cfg_req.conn := c;
    cfg_busy := true;
    cfg_command := CMD_READ;
    cfg_conn := c;
    cfg_left := cfg_left - 1;
  end;
end;

-- The staging registers hold an old packet number, which a write must not apply.
ruleset c: Conn; valid: boolean do
  rule "register write" !sweeping & !cfg_busy & cfg_left > 0 & isundefined(cfg_req.kind) ==>
  begin
    cfg_req.kind := CFG_REQ;
    cfg_req.command := CMD_WRITE;
    cfg_req.conn := c;
    cfg_req.word.pn := 0;
    cfg_req.word.largest := 0;
    cfg_req.word.acked := false;
    cfg_req.word.dcid_len := 0;
    cfg_req.word.valid := valid;
    cfg_req.word.conn_error := false;
    cfg_busy := true;
    cfg_command := CMD_WRITE;
    cfg_conn := c;
    cfg_left := cfg_left - 1;
  end;
end;

-- Either a fresh session or one near both encoding limits.
ruleset c: Conn; near_limit: boolean do
  rule "register initialize" !sweeping & !cfg_busy & cfg_left > 0 & isundefined(cfg_req.kind) ==>
  begin
    cfg_req.kind := CFG_REQ;
    cfg_req.command := CMD_INIT;
    cfg_req.conn := c;
    if near_limit then
      cfg_req.word.pn := PN_TOP - 1;
      cfg_req.word.largest := PN_TOP - 2;
      cfg_req.word.acked := true;
    else
      cfg_req.word.pn := 0;
      cfg_req.word.largest := 0;
      cfg_req.word.acked := false;
    end;
    cfg_req.word.dcid_len := 1;
    cfg_req.word.valid := true;
    cfg_req.word.conn_error := false;
    cfg_busy := true;
    cfg_command := CMD_INIT;
    cfg_conn := c;
    cfg_left := cfg_left - 1;
  end;
end;

rule "register done" !isundefined(cfg_rsp.kind) ==>
begin
  if cfg_rsp.kind != CFG_RSP | !cfg_busy then
    error "register port: unexpected message";
  end;
  if cfg_rsp.command != cfg_command | cfg_rsp.conn != cfg_conn then
    error "register port: response to another command";
  end;
  undefine cfg_rsp;
  cfg_busy := false;
  undefine cfg_command;
  undefine cfg_conn;
end;

-- Bank: lane read-modify-write

rule "bank lane op" !isundefined(lane_op.kind) & isundefined(lane_rsp[lane_op.lane].kind) ==>
var
  c: Conn;
  old: Word;
  drop: boolean;
begin
  if sweeping then
    error "bank: lane operation during the reset sweep";
  end;
  if lane_op.kind != LANE_OP then
    error "bank: unexpected message on the lane input";
  end;
  c := lane_op.conn;
  old := live[c];
  drop := lane_drop(old);
  live[c] := lane_update(old);

  assert same_state(old, spec[c]) "lost update: lane read a stale live word";
  spec[c] := lane_update(spec[c]);

  -- Reference checks on the assigned number
  if !drop then
    assert session[c] "packet number from a session before the core reset";
    assigned[lane_op.seq].conn := c;
    assigned[lane_op.seq].pn := old.pn;
  end;

  lane_rsp[lane_op.lane].kind := LANE_RSP;
  lane_rsp[lane_op.lane].seq := lane_op.seq;
  lane_rsp[lane_op.lane].flag := drop;
  if !drop then
    lane_rsp[lane_op.lane].pn := old.pn;
  end;
  undefine lane_op;
end;

-- Bank: ACK maximum

rule "bank ack op" !isundefined(ack_req.kind) & isundefined(ack_done.kind) ==>
var
  c: Conn;
  old: Word;
  new: Word;
  ignored: boolean;
begin
  if sweeping then
    error "bank: ACK during the reset sweep";
  end;
  if ack_req.kind != ACK_REQ then
    error "bank: unexpected message on the ACK input";
  end;
  c := ack_req.conn;
  old := live[c];
  ignored := ack_ignored(old, ack_req.pn);
  new := ack_update(old, ack_req.pn);
  live[c] := new;

  assert same_state(old, spec[c]) "lost update: ACK read a stale live word";
  spec[c] := ack_update(spec[c], ack_req.pn);
  if !ignored then
    largest_floor[c] := new.largest;
  end;

  ack_done.kind := ACK_DONE;
  ack_done.flag := ignored;
  undefine ack_req;
end;

-- Bank: register command

rule "bank register op" !isundefined(cfg_req.kind) & isundefined(cfg_rsp.kind) ==>
var
  c: Conn;
  old: Word;
  refused: boolean;
begin
  if sweeping then
    error "bank: register command during the reset sweep";
  end;
  if cfg_req.kind != CFG_REQ then
    error "bank: unexpected message on the register input";
  end;
  c := cfg_req.conn;
  old := live[c];
  refused := cfg_refused(old, cfg_req.command);
  if cfg_req.command != CMD_READ then
    live[c] := cfg_update(old, cfg_req.command, cfg_req.word);
  end;

  assert same_state(old, spec[c]) "lost update: register command read a stale live word";
  assert refused = cfg_refused(spec[c], cfg_req.command) "initialize accepted on a valid connection";
  spec[c] := cfg_update(spec[c], cfg_req.command, cfg_req.word);
  -- A write that validates a swept connection starts a session at packet number 0.
  if (cfg_req.command = CMD_INIT & !refused) | (cfg_req.command = CMD_WRITE & !old.valid & cfg_req.word.valid) then
    session[c] := true;
    undefine largest_floor[c];
    for s: Seq do
      if !isundefined(assigned[s].conn) then
        if assigned[s].conn = c then
          undefine assigned[s];
        end;
      end;
    end;
  end;

  cfg_rsp.kind := CFG_RSP;
  cfg_rsp.command := cfg_req.command;
  cfg_rsp.conn := c;
  cfg_rsp.flag := refused;
  if cfg_req.command = CMD_READ then
    cfg_rsp.word := old;
  end;
  undefine cfg_req;
end;

-- Done: every packet answered

rule "quiescent"
  !sweeping & packets_left = 0 & next_seq = dealt
  & (forall l: Lane do lane[l].count = 0 end)
  & isundefined(lane_op.kind) & !ack_busy & !cfg_busy
==>
begin
end;

-- Data

function matches_reference(c: Conn): boolean;
var
  w: Word;
begin
  w := live[c];
  return same_state(w, spec[c]);
end;

invariant "live word matches the reference"
  sweeping | forall c: Conn do matches_reference(c) end;

function above_floor(c: Conn): boolean;
var
  w: Word;
begin
  if isundefined(largest_floor[c]) then
    return true;
  end;
  w := live[c];
  return w.acked & w.largest >= largest_floor[c];
end;

function below_next(c: Conn): boolean;
var
  w: Word;
begin
  w := live[c];
  return !(w.valid & w.acked) | w.largest < w.pn;
end;

invariant "largest acknowledged never decreases"
  forall c: Conn do above_floor(c) end;

invariant "largest acknowledged below next packet number"
  sweeping | forall c: Conn do below_next(c) end;

-- Order within a connection

invariant "packet numbers follow sequence numbers"
  forall first: Seq do forall second: Seq do
    (first < second & !isundefined(assigned[first].conn) & !isundefined(assigned[second].conn))
    -> (assigned[first].conn != assigned[second].conn | assigned[first].pn < assigned[second].pn)
  end end;
