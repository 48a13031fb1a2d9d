-- Connection table bank pipeline and write-back buffer, one rule per core_clk cycle

const
  LANES: 2;
  CONNS: 2;
  ENTRIES: 1;
  PACKETS: 3;
  ACK_FRAMES: 1;
  COMMANDS: 2;

  -- Scaled encoding limits: PN_TOP stands for 2^60 - 1 and UNACK_LIMIT for 2^31.
  PN_TOP: 3;
  UNACK_LIMIT: 3;

type
  Lane: 0..LANES-1;
  Conn: 0..CONNS-1;
  Entry: 0..ENTRIES-1;
  Seq: 0..PACKETS-1;
  SeqCount: 0..PACKETS;
  Pn: 0..PN_TOP;
  Unacked: 0..PN_TOP+1;
  DcidLen: 0..1;
  SweepIndex: 0..CONNS;

  Word: record
    pn: Pn;
    largest: Pn;
    acked: boolean;
    dcid_len: DcidLen;
    valid: boolean;
    conn_error: boolean;
  end;

  OpKind: enum { OP_LANE, OP_ACK, OP_CFG };
  Command: enum { CMD_WRITE, CMD_INIT };

  -- after_ack is a reference field: an ACK of this connection waited when the lane op was granted.
  Op: record
    kind: OpKind;
    conn: Conn;
    lane: Lane;
    seq: Seq;
    after_ack: boolean;
    largest: Pn;
    command: Command;
    second_pass: boolean;
    staged: Word;
    entry: Entry;
    hit: boolean;
    word: Word;
  end;

  Packet: record
    seq: Seq;
    conn: Conn;
  end;

  BufferEntry: record
    valid: boolean;
    dirty: boolean;
    conn: Conn;
    word: Word;
  end;

  Assignment: record
    conn: Conn;
    pn: Pn;
  end;

  DealChoice: enum { DEAL_NONE, DEAL_LANE0_CONN0, DEAL_LANE0_CONN1, DEAL_LANE1_CONN0, DEAL_LANE1_CONN1 };
  AckChoice: 0..CONNS*(PN_TOP+1);
  CfgChoice: enum { CFG_NONE, CFG_WRITE0_INVALID, CFG_WRITE0_VALID, CFG_WRITE1_INVALID, CFG_WRITE1_VALID, CFG_INIT0, CFG_INIT1 };

var
  -- Replay engine and lanes
  dealt: SeqCount;
  packets_left: SeqCount;
  ingress: array [Lane] of Packet;

  -- Front end
  hold: array [Lane] of Packet;
  next_seq: SeqCount;

  -- Operation registers
  lane_op: Op;
  ack_op: Op;
  cfg_op: Op;
  ack_left: 0..ACK_FRAMES;
  cfg_left: 0..COMMANDS;
  cfg_busy: boolean;
  cfg_rsp_delay: 1..2;

  -- Bank pipeline, buffer and live macro
  stage_r: Op;
  stage_x: Op;
  entries: array [Entry] of BufferEntry;
  live: array [Conn] of Word;
  sweeping: boolean;
  sweep_index: SweepIndex;
  startup: 0..1;
  idle_toggle: boolean;

  -- Reference state
  spec: array [Conn] of Word;
  session: array [Conn] of boolean;
  assigned: array [Seq] of Assignment;
  largest_floor: array [Conn] of Pn;

-- Live word operations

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

function unacked(w: Word): Unacked;
begin
  if w.acked then
    return w.pn - w.largest;
  end;
  return w.pn + 1;
end;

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

function cfg_update(w: Word; op: Op): Word;
var
  result: Word;
begin
  result := w;
  if op.command = CMD_WRITE then
    result.dcid_len := op.staged.dcid_len;
    result.valid := op.staged.valid;
  elsif op.second_pass then
    result := op.staged;
    result.valid := true;
    result.conn_error := false;
  end;
  return result;
end;

function op_update(w: Word; op: Op): Word;
begin
  switch op.kind
  case OP_LANE:
    return lane_update(w);
  case OP_ACK:
    return ack_update(w, op.largest);
  else
    return cfg_update(w, op);
  end;
end;

-- Buffer helpers

function in_flight(e: Entry): boolean;
begin
  return (!isundefined(stage_r.kind) & stage_r.entry = e)
       | (!isundefined(stage_x.kind) & stage_x.entry = e);
end;

function replaceable(e: Entry): boolean;
begin
  return !entries[e].valid | (!entries[e].dirty & !in_flight(e));
end;

function hit_entry(c: Conn): boolean;
begin
  return exists e: Entry do entries[e].valid & entries[e].conn = c end;
end;

function can_issue(op: Op): boolean;
begin
  return hit_entry(op.conn) | exists e: Entry do replaceable(e) end;
end;

-- End of run

function finished(): boolean;
begin
  return !sweeping & packets_left = 0 & next_seq = dealt & ack_left = 0 & cfg_left = 0
    & isundefined(lane_op.kind) & isundefined(ack_op.kind) & isundefined(cfg_op.kind)
    & isundefined(stage_r.kind) & isundefined(stage_x.kind) & !cfg_busy
    & (forall e: Entry do !entries[e].dirty end);
end;

-- Inputs

function deal_lane(deal: DealChoice): Lane;
begin
  return (deal = DEAL_LANE1_CONN0 | deal = DEAL_LANE1_CONN1) ? 1 : 0;
end;

function transfers_open(): boolean;
begin
  return !sweeping & startup = 0;
end;

-- Power-up: the sweep runs from a random macro, or software has already set both connections up

ruleset valid0: boolean; valid1: boolean do
  startstate "power up"
    dealt := 0;
    packets_left := PACKETS;
    next_seq := 0;
    ack_left := ACK_FRAMES;
    cfg_left := COMMANDS;
    cfg_busy := false;
    for e: Entry do
      entries[e].valid := false;
      entries[e].dirty := false;
    end;
    for c: Conn do
      live[c].pn := 1;
      live[c].largest := 0;
      live[c].acked := true;
      live[c].dcid_len := 1;
      live[c].conn_error := false;
      spec[c] := zero_word();
      session[c] := false;
    end;
    live[0].valid := valid0;
    live[1].valid := valid1;
    sweeping := true;
    sweep_index := 0;
    startup := 0;
    idle_toggle := false;
  end;
end;

startstate "connections set up"
  dealt := 0;
  packets_left := PACKETS;
  next_seq := 0;
  ack_left := ACK_FRAMES;
  cfg_left := COMMANDS;
  cfg_busy := false;
  for e: Entry do
    entries[e].valid := false;
    entries[e].dirty := false;
  end;

  -- Connection 1 starts one packet short of both limits.
  live[0] := zero_word();
  live[0].valid := true;
  live[1] := zero_word();
  live[1].valid := true;
  live[1].pn := PN_TOP - 1;
  live[1].largest := PN_TOP - 2;
  live[1].acked := true;
  for c: Conn do
    spec[c] := live[c];
    session[c] := true;
  end;
  sweeping := false;
  startup := 0;
  idle_toggle := false;
end;

-- One core_clk cycle

ruleset deal: DealChoice; ack: AckChoice; cfg: CfgChoice do
  rule "cycle"
    !finished()
    & (deal = DEAL_NONE | (packets_left > 0 & isundefined(ingress[deal_lane(deal)].seq)))
    & (ack = 0 | (ack_left > 0 & transfers_open() & isundefined(ack_op.kind)))
    & (cfg = CFG_NONE | (cfg_left > 0 & transfers_open() & (!cfg_busy | (!isundefined(cfg_rsp_delay) & cfg_rsp_delay = 1))))
  ==>
  var
    readies: boolean;
    pulse: boolean;
    old_r: Op;
    old_x: Op;
    old_entries: array [Entry] of BufferEntry;
    old_lane_op_full: boolean;
    old_ack_op: Op;
    old_cfg_op: Op;
    old_hold: array [Lane] of Packet;
    old_ingress: array [Lane] of Packet;
    x_entry_written: boolean;
    x_entry: Entry;
    x_new: Word;
    x_changed: boolean;
    candidate: Op;
    issued: boolean;
    macro_read: boolean;
    chosen: Entry;
    found: boolean;
    drop: boolean;
    c: Conn;
    l: Lane;
  begin
    readies := !sweeping & startup = 0;
    if startup > 0 then
      startup := startup - 1;
    end;

    -- Register response pulse, four cycles after issue of the last pass
    pulse := !isundefined(cfg_rsp_delay) & cfg_rsp_delay = 1;
    if pulse then
      undefine cfg_rsp_delay;
      cfg_busy := false;
    elsif !isundefined(cfg_rsp_delay) then
      cfg_rsp_delay := 1;
    end;

    old_r := stage_r;
    old_x := stage_x;
    old_entries := entries;
    old_lane_op_full := !isundefined(lane_op.kind);
    old_ack_op := ack_op;
    old_cfg_op := cfg_op;
    old_hold := hold;
    old_ingress := ingress;
    x_entry_written := false;
    issued := false;
    macro_read := false;

    -- Stage X: read-modify-write into the buffer entry
    if !isundefined(old_x.kind) then
      c := old_x.conn;
      assert old_x.word = spec[c] "lost update: read-modify-write saw a stale live word";
      x_new := op_update(old_x.word, old_x);
      x_changed := x_new != old_x.word;
      x_entry := old_x.entry;
      x_entry_written := true;
      entries[x_entry].word := x_new;
      if x_changed then
        entries[x_entry].dirty := true;
      end;
      spec[c] := x_new;

      switch old_x.kind
      case OP_LANE:
        drop := lane_drop(old_x.word);
        if !drop then
          assert session[c] "packet number from a connection that was never set up";
          assigned[old_x.seq].conn := c;
          assigned[old_x.seq].pn := old_x.word.pn;
        end;
      case OP_ACK:
        if !ack_ignored(old_x.word, old_x.largest) then
          largest_floor[c] := x_new.largest;
        end;
      case OP_CFG:
        if old_x.command = CMD_INIT & !old_x.second_pass then
          if old_x.word.valid then
            cfg_rsp_delay := 2;
          else
            cfg_op := old_x;
            cfg_op.second_pass := true;
            undefine cfg_op.entry;
            undefine cfg_op.hit;
            undefine cfg_op.word;
          end;
        else
          cfg_rsp_delay := 2;
        end;
        if old_x.command = CMD_INIT & old_x.second_pass then
          assert !old_x.word.valid "initialize: connection became valid between the passes";
        end;
        if (old_x.command = CMD_INIT & old_x.second_pass) | (old_x.command = CMD_WRITE & !old_x.word.valid & x_new.valid) then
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
      end;
    end;
    undefine stage_x;

    -- Stage R: register the live word for X, with the forward from X
    if !isundefined(old_r.kind) then
      stage_x := old_r;
      if old_r.hit then
        if x_entry_written & x_entry = old_r.entry then
          stage_x.word := x_new;
        else
          stage_x.word := old_entries[old_r.entry].word;
        end;
      end;
    end;
    undefine stage_r;

    -- Stage A: sweep, ACK, register command, lane operation
    if sweeping then
      live[sweep_index] := zero_word();
      sweep_index := sweep_index + 1;
      macro_read := true;
      if sweep_index = CONNS then
        sweeping := false;
        undefine sweep_index;
        startup := 1;
      end;
    else
      if !isundefined(old_ack_op.kind) then
        candidate := old_ack_op;
      elsif !isundefined(old_cfg_op.kind) then
        candidate := old_cfg_op;
      elsif old_lane_op_full then
        candidate := lane_op;
      else
        undefine candidate;
      end;

      if !isundefined(candidate.kind) then
        if can_issue(candidate) then
          issued := true;
          found := false;
          for e: Entry do
            if !found & old_entries[e].valid & old_entries[e].conn = candidate.conn then
              chosen := e;
              found := true;
            end;
          end;
          candidate.hit := found;
          if !found then
            for e: Entry do
              if !found & !old_entries[e].valid then
                chosen := e;
                found := true;
              end;
            end;
            for e: Entry do
              if !found & replaceable(e) then
                chosen := e;
                found := true;
              end;
            end;
            entries[chosen].valid := true;
            entries[chosen].dirty := false;
            entries[chosen].conn := candidate.conn;
            undefine entries[chosen].word;
            candidate.word := live[candidate.conn];
            macro_read := true;
          end;
          candidate.entry := chosen;
          stage_r := candidate;

          switch candidate.kind
          case OP_ACK:
            undefine ack_op;
          case OP_CFG:
            undefine cfg_op;
          case OP_LANE:
            assert !(candidate.after_ack & !isundefined(old_ack_op.kind)) "lane operation issued ahead of an earlier ACK";
            undefine lane_op;
          end;
        end;
      end;
    end;

    -- Write-back when the live macro is free
    if !macro_read then
      found := false;
      for e: Entry do
        if !found & old_entries[e].valid & old_entries[e].dirty then
          live[old_entries[e].conn] := old_entries[e].word;
          if !(x_entry_written & x_entry = e & x_changed) then
            entries[e].dirty := false;
          end;
          found := true;
        end;
      end;
    end;

    -- Front end: grant the next sequence number
    if !old_lane_op_full then
      for g: Lane do
        if !isundefined(old_hold[g].seq) then
          if old_hold[g].seq = next_seq then
            lane_op.kind := OP_LANE;
            lane_op.conn := old_hold[g].conn;
            lane_op.lane := g;
            lane_op.seq := old_hold[g].seq;
            lane_op.after_ack := !isundefined(old_ack_op.kind) & old_ack_op.conn = old_hold[g].conn;
            undefine hold[g];
            next_seq := next_seq + 1;
          end;
        end;
      end;
    end;

    -- Transfers into the table
    if readies then
      for t: Lane do
        if isundefined(old_hold[t].seq) & !isundefined(old_ingress[t].seq) then
          hold[t] := old_ingress[t];
          undefine ingress[t];
        end;
      end;
      if ack != 0 then
        ack_op.kind := OP_ACK;
        ack_op.conn := (ack - 1) / (PN_TOP + 1);
        ack_op.largest := (ack - 1) % (PN_TOP + 1);
        ack_left := ack_left - 1;
      end;
      if cfg != CFG_NONE & !cfg_busy then
        cfg_op.kind := OP_CFG;
        cfg_op.second_pass := false;
        cfg_op.staged := zero_word();
        cfg_op.staged.dcid_len := 1;
        switch cfg
        case CFG_WRITE0_INVALID, CFG_WRITE0_VALID, CFG_WRITE1_INVALID, CFG_WRITE1_VALID:
          cfg_op.command := CMD_WRITE;
          cfg_op.conn := (cfg = CFG_WRITE1_INVALID | cfg = CFG_WRITE1_VALID) ? 1 : 0;
          cfg_op.staged.valid := cfg = CFG_WRITE0_VALID | cfg = CFG_WRITE1_VALID;
        else
          cfg_op.command := CMD_INIT;
          cfg_op.conn := (cfg = CFG_INIT1) ? 1 : 0;
        end;
        cfg_busy := true;
        cfg_left := cfg_left - 1;
      end;
    end;

    -- Replay engine deals the next packet
    if deal != DEAL_NONE then
      l := deal_lane(deal);
      ingress[l].seq := dealt;
      ingress[l].conn := (deal = DEAL_LANE0_CONN1 | deal = DEAL_LANE1_CONN1) ? 1 : 0;
      dealt := dealt + 1;
      packets_left := packets_left - 1;
    end;

  end;
end;

-- Ownership

function entry_newest(e: Entry): boolean;
begin
  if !entries[e].valid then
    return true;
  end;
  if isundefined(entries[e].word.valid) then
    return in_flight(e);
  end;
  return entries[e].word = spec[entries[e].conn];
end;

function macro_newest(c: Conn): boolean;
begin
  if sweeping | hit_entry(c) then
    return true;
  end;
  return live[c] = spec[c];
end;

function clean_matches(e: Entry): boolean;
begin
  if !entries[e].valid | entries[e].dirty | isundefined(entries[e].word.valid) then
    return true;
  end;
  return entries[e].word = live[entries[e].conn];
end;

invariant "a connection in one entry at most"
  forall e: Entry do forall f: Entry do
    (e != f & entries[e].valid & entries[f].valid) -> entries[e].conn != entries[f].conn
  end end;

invariant "buffer entry holds the newest word or it is in flight"
  forall e: Entry do entry_newest(e) end;

invariant "macro stale only under a valid entry"
  forall c: Conn do macro_newest(c) end;

invariant "clean entry matches the macro"
  forall e: Entry do clean_matches(e) end;

-- Data

function above_floor(c: Conn): boolean;
begin
  if isundefined(largest_floor[c]) then
    return true;
  end;
  return spec[c].acked & spec[c].largest >= largest_floor[c];
end;

invariant "largest acknowledged never decreases"
  forall c: Conn do above_floor(c) end;

invariant "largest acknowledged below next packet number"
  forall c: Conn do !(spec[c].valid & spec[c].acked) | spec[c].largest < spec[c].pn end;

-- Order within a connection

invariant "packet numbers follow sequence numbers"
  forall first: Seq do forall second: Seq do
    (first < second & !isundefined(assigned[first].conn) & !isundefined(assigned[second].conn))
    -> (assigned[first].conn != assigned[second].conn | assigned[first].pn < assigned[second].pn)
  end end;

-- The finished state toggles a flag so that only a state with work left can stutter.
rule "finished" finished() ==>
begin
  idle_toggle := !idle_toggle;
end;
