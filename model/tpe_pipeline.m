-- Event pipeline A R D C U W, cycle by cycle, with the context bank, write buffer and timer queues

const
  -- QP 0 and QP 8 share bank 0 (rows 0 and 1) and timer macro 0, and the
  -- third QP is QP 2 (bank 2, macro 1) or, with ONE_BANK, QP 16 (bank 0,
  -- row 2, macro 0). Two rows of a bank are buffered at once only when a
  -- third row of that bank is read.
  ONE_BANK : false;
  QPS : 3;
  BANKS : 2;
  MACROS : 2;
  WB_DEPTH : 2;
  NO_ENTRY : 2;
  -- Timer command queue entries per macro. With 8, as in the design, each
  -- sequencer pops every cycle; with fewer it may stall in any cycle.
  TIMER_SLOTS : 8;
  SEQUENCER_STALLS : TIMER_SLOTS < 8;
  -- At full rate the liveness search more than doubles the run time, so it
  -- runs apart, in the one-bank layout.
  CHECK_PROGRESS : SEQUENCER_STALLS;
  VALUES : 4;

  -- stage numbers are the distance from A
  STAGE_R : 1;
  STAGE_D : 2;
  STAGE_C : 3;
  STAGE_U : 4;
  STAGE_W : 5;

  -- false in a variant only
  W_TAG : true;
  WRITE_SEARCH : true;
  ENTRY_LOCK : true;
  REPLACE_LOCK : true;
  SKIP_DRAINING : true;

type
  -- The QPs differ only in their bank, which is kept in the state, so Rumur
  -- reduces by symmetry over the QPs that share a bank.
  qp_t : scalarset(QPS);
  bank_t : 0..BANKS-1;
  macro_t : 0..MACROS-1;
  entry_t : 0..WB_DEPTH-1;
  hit_t : 0..WB_DEPTH;
  stage_index_t : STAGE_R..STAGE_W;
  tag_t : 0..STAGE_W;
  -- a context is a count of the events applied to it, kept relative to the
  -- count that the next event on its QP must see (0)
  value_t : 0..VALUES-1;
  slots_t : 0..TIMER_SLOTS;

  stage_t : record
    valid : boolean;
    qp : qp_t;
    tag : tag_t;
    hit : hit_t;
    last : boolean;
    value : value_t;
  end;

  entry_record_t : record
    valid : boolean;
    qp : qp_t;
    value : value_t;
  end;

  history_t : record
    valid : boolean;
    qp : qp_t;
    value : value_t;
  end;

var
  home : array [qp_t] of bank_t;
  waiting_valid : boolean;
  waiting : qp_t;
  stage : array [stage_index_t] of stage_t;
  history : array [1..4] of history_t;
  write_register : entry_record_t;
  bank : array [qp_t] of value_t;
  buffer : array [entry_t] of entry_record_t;
  reserved : array [macro_t] of slots_t;
  queued : array [macro_t] of slots_t;
  owed : array [qp_t] of boolean;

-- QP layout

function bank_of(q : qp_t) : bank_t;
begin
  return home[q];
end;

function macro_of(q : qp_t) : macro_t;
begin
  return home[q];
end;

function entry_of(q : qp_t) : hit_t;
begin
  for i : entry_t do
    if buffer[i].valid & buffer[i].qp = q then
      return i;
    end;
  end;
  return NO_ENTRY;
end;

function free_entries() : 0..WB_DEPTH;
var
  n : 0..WB_DEPTH;
begin
  n := 0;
  for i : entry_t do
    if !buffer[i].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function first_free() : hit_t;
begin
  for i : entry_t do
    if !buffer[i].valid then
      return i;
    end;
  end;
  return NO_ENTRY;
end;

-- The read in R uses its bank unless A found its row buffered.
function bank_read(b : bank_t) : boolean;
begin
  return stage[STAGE_R].valid & stage[STAGE_R].hit = NO_ENTRY & bank_of(stage[STAGE_R].qp) = b;
end;

-- Where the write register's write goes this cycle: the row's own entry, a
-- free entry when the read in R takes the bank, or the bank.
function write_target() : hit_t;
var
  e : hit_t;
begin
  e := entry_of(write_register.qp);
  if e != NO_ENTRY then
    return e;
  elsif bank_read(bank_of(write_register.qp)) then
    return first_free();
  else
    return NO_ENTRY;
  end;
end;

-- The drain is chosen before A searches, from R's read, the write register
-- and the reads in R and D that matched an entry. A write into an existing
-- entry is not a direct write, so it leaves its bank free for another entry.
function may_drain(i : entry_t; target : hit_t) : boolean;
begin
  return buffer[i].valid
         & !bank_read(bank_of(buffer[i].qp))
         & !(write_register.valid & entry_of(write_register.qp) = NO_ENTRY
             & bank_of(write_register.qp) = bank_of(buffer[i].qp))
         & !(REPLACE_LOCK & write_register.valid & target = i)
         & !(ENTRY_LOCK & ((stage[STAGE_R].valid & stage[STAGE_R].hit = i)
                           | (stage[STAGE_D].valid & stage[STAGE_D].hit = i)));
end;

function tag_reach() : stage_index_t;
begin
  return W_TAG ? STAGE_W : STAGE_U;
end;

procedure clear_stage(s : stage_index_t);
begin
  undefine stage[s];
  stage[s].valid := false;
end;

-- History entry k is read by the event in C whose tag is k + 1, by the
-- events in D and R when they reach C, and entry 1 also by U and W.
function history_read(k : 1..4) : boolean;
begin
  if k = 1 & ((stage[STAGE_U].valid & stage[STAGE_U].tag = STAGE_R)
              | (stage[STAGE_W].valid & stage[STAGE_W].last)) then
    return true;
  end;
  for s := STAGE_R to STAGE_C do
    if stage[s].valid & stage[s].tag >= STAGE_D & stage[s].tag + s = k + 1 + STAGE_C then
      return true;
    end;
  end;
  return false;
end;

procedure clear_entry(i : entry_t);
begin
  undefine buffer[i];
  buffer[i].valid := false;
end;

-- Every count of QP q moves down by one once an event on q has left U.
procedure rebase(q : qp_t);
begin
  bank[q] := (bank[q] + VALUES - 1) % VALUES;
  for i : entry_t do
    if buffer[i].valid & buffer[i].qp = q then
      buffer[i].value := (buffer[i].value + VALUES - 1) % VALUES;
    end;
  end;
  if write_register.valid & write_register.qp = q then
    write_register.value := (write_register.value + VALUES - 1) % VALUES;
  end;
  for s := STAGE_D to STAGE_U do
    if stage[s].valid & stage[s].qp = q & !isundefined(stage[s].value) then
      stage[s].value := (stage[s].value + VALUES - 1) % VALUES;
    end;
  end;
  for k := 1 to 4 do
    if history[k].valid & history[k].qp = q then
      history[k].value := (history[k].value + VALUES - 1) % VALUES;
    end;
  end;
end;

-- With two banks, any one QP is the one in bank 2.
ruleset far : qp_t do startstate
begin
  for q : qp_t do
    home[q] := !ONE_BANK & q = far ? 1 : 0;
  end;
  waiting_valid := false;
  undefine waiting;
  for s : stage_index_t do
    clear_stage(s);
  end;
  for k := 1 to 4 do
    undefine history[k];
    history[k].valid := false;
  end;
  undefine write_register;
  write_register.valid := false;
  for q : qp_t do
    bank[q] := 0;
    owed[q] := false;
  end;
  for i : entry_t do
    clear_entry(i);
  end;
  for m : macro_t do
    reserved[m] := 0;
    queued[m] := 0;
  end;
end;
end;

-- One core cycle, after the input buffer. The parameters are the timer
-- sequencers' pops and the drain choice.
procedure cycle(pop0 : boolean; pop1 : boolean; pick : entry_t);
  var
    tag : tag_t;
    hit : hit_t;
    target : hit_t;
    write_parks : boolean;
    issue : boolean;
    collision : boolean;
    w_writes : boolean;
    w_row_buffered : boolean;
    seen : value_t;
    updated : value_t;
    u_qp : qp_t;
    read_value : value_t;
    c_value : value_t;
    d_value : value_t;
    d_valid : boolean;
    c_valid : boolean;
    u_valid : boolean;
    new_write : entry_record_t;
    draining : hit_t;
  begin
    -- write register's target this cycle
    if write_register.valid then
      target := write_target();
      write_parks := target != NO_ENTRY & entry_of(write_register.qp) = NO_ENTRY;
    else
      target := NO_ENTRY;
      write_parks := false;
    end;

    -- drain choice, one entry per cycle
    draining := NO_ENTRY;
    for i : entry_t do
      if may_drain(i, target) & (draining = NO_ENTRY | i = pick) then
        draining := i;
      end;
    end;

    -- A: hazard tag, buffer search, holds
    issue := false;
    tag := 0;
    hit := NO_ENTRY;
    if waiting_valid then
      for s := STAGE_W to STAGE_R by -1 do
        if s <= tag_reach() & stage[s].valid & stage[s].qp = waiting then
          tag := s;
        end;
      end;

      if WRITE_SEARCH & write_register.valid & write_register.qp = waiting & target != NO_ENTRY then
        hit := target;
      else
        hit := entry_of(waiting);
      end;

      -- An entry that drains now is in the bank by the time R reads it.
      if SKIP_DRAINING & hit = draining then
        hit := NO_ENTRY;
      end;

      -- The write that W presents next cycle parks when this read takes its
      -- bank, so issue holds unless that write has an entry to go to.
      w_writes := stage[STAGE_W].valid & stage[STAGE_W].last
                  & !(stage[STAGE_W].qp = waiting & STAGE_W <= tag_reach());
      collision := w_writes & hit = NO_ENTRY & bank_of(stage[STAGE_W].qp) = bank_of(waiting);
      if w_writes then
        w_row_buffered := entry_of(stage[STAGE_W].qp) != NO_ENTRY
                          | (write_register.valid & write_register.qp = stage[STAGE_W].qp & target != NO_ENTRY);
      else
        w_row_buffered := false;
      end;

      issue := reserved[macro_of(waiting)] + queued[macro_of(waiting)] < TIMER_SLOTS
               & !(collision & !w_row_buffered & free_entries() - (write_parks ? 1 : 0) = 0);
    end;

    if issue then
      for s := STAGE_R to STAGE_W do
        if s <= tag_reach() & stage[s].valid & stage[s].qp = waiting then
          stage[s].last := false;
        end;
      end;
      reserved[macro_of(waiting)] := reserved[macro_of(waiting)] + 1;
    end;

    -- timer sequencers
    if pop0 then
      queued[0] := queued[0] - 1;
    end;
    if pop1 then
      queued[1] := queued[1] - 1;
    end;

    -- W: write register load and timer command
    undefine new_write;
    new_write.valid := false;
    if stage[STAGE_W].valid then
      reserved[macro_of(stage[STAGE_W].qp)] := reserved[macro_of(stage[STAGE_W].qp)] - 1;
      if stage[STAGE_W].last then
        new_write.valid := true;
        new_write.qp := stage[STAGE_W].qp;
        new_write.value := history[1].value;
        queued[macro_of(stage[STAGE_W].qp)] := queued[macro_of(stage[STAGE_W].qp)] + 1;
        owed[stage[STAGE_W].qp] := false;
      end;
    end;

    -- U: distance-1 bypass and the update
    u_valid := stage[STAGE_U].valid;
    if u_valid then
      u_qp := stage[STAGE_U].qp;
      if stage[STAGE_U].tag = STAGE_R then
        seen := history[1].value;
      else
        seen := stage[STAGE_U].value;
      end;
      assert seen = 0 "event missed an update of an earlier event on its QP";
      updated := 1;
      owed[u_qp] := true;
    end;

    -- C: bypass for distances 2 to 5
    c_valid := stage[STAGE_C].valid;
    if c_valid then
      if stage[STAGE_C].tag >= STAGE_D then
        c_value := history[stage[STAGE_C].tag - 1].value;
      elsif stage[STAGE_C].tag = 0 then
        c_value := stage[STAGE_C].value;
      end;
    end;

    -- D: macro data or the matched entry
    d_valid := stage[STAGE_D].valid;
    if d_valid then
      if stage[STAGE_D].hit != NO_ENTRY then
        assert buffer[stage[STAGE_D].hit].valid & buffer[stage[STAGE_D].hit].qp = stage[STAGE_D].qp
          "matched write-buffer entry left before the read passed D";
      end;
      if stage[STAGE_D].tag = 0 then
        read_value := stage[STAGE_D].hit != NO_ENTRY ? buffer[stage[STAGE_D].hit].value : stage[STAGE_D].value;
      end;
    end;

    -- R: the macro samples the row
    if stage[STAGE_R].valid & stage[STAGE_R].hit = NO_ENTRY & stage[STAGE_R].tag = 0 then
      d_value := bank[stage[STAGE_R].qp];
    end;

    -- bank port: the drain takes the entry's word from the start of the cycle
    if draining != NO_ENTRY then
      bank[buffer[draining].qp] := buffer[draining].value;
    end;

    if write_register.valid then
      if target != NO_ENTRY then
        buffer[target] := write_register;
      elsif bank_read(bank_of(write_register.qp)) then
        error "write buffer overflow";
      else
        bank[write_register.qp] := write_register.value;
      end;
    end;

    -- a replace that meets the drain keeps its entry
    if draining != NO_ENTRY & !(write_register.valid & target = draining) then
      clear_entry(draining);
    end;

    -- Shift. Data that no later step reads is undefined, to avoid states that
    -- differ only in it: the read data of an event with a tag, which takes a
    -- bypass, the match index after D and the tag after U.
    stage[STAGE_W] := stage[STAGE_U];
    if stage[STAGE_W].valid then
      undefine stage[STAGE_W].value;
      undefine stage[STAGE_W].tag;
    end;
    stage[STAGE_U] := stage[STAGE_C];
    if c_valid & stage[STAGE_U].tag != STAGE_R then
      stage[STAGE_U].value := c_value;
    end;
    stage[STAGE_C] := stage[STAGE_D];
    if d_valid then
      undefine stage[STAGE_C].hit;
      if stage[STAGE_C].tag = 0 then
        stage[STAGE_C].value := read_value;
      end;
    end;
    stage[STAGE_D] := stage[STAGE_R];
    if stage[STAGE_D].valid then
      if stage[STAGE_D].hit = NO_ENTRY & stage[STAGE_D].tag = 0 then
        stage[STAGE_D].value := d_value;
      else
        undefine stage[STAGE_D].value;
      end;
    end;
    if issue then
      waiting_valid := false;
      stage[STAGE_R].valid := true;
      stage[STAGE_R].qp := waiting;
      stage[STAGE_R].tag := tag;
      stage[STAGE_R].hit := hit;
      stage[STAGE_R].last := true;
      undefine stage[STAGE_R].value;
      undefine waiting;
    else
      clear_stage(STAGE_R);
    end;

    for k := 4 to 2 by -1 do
      history[k] := history[k - 1];
    end;
    if u_valid then
      history[1].valid := true;
      history[1].qp := u_qp;
      history[1].value := updated;
    else
      undefine history[1];
      history[1].valid := false;
    end;

    write_register := new_write;

    if u_valid then
      rebase(u_qp);
    end;

    -- unread history
    for k := 1 to 4 do
      if history[k].valid & !history_read(k) then
        undefine history[k];
        history[k].valid := false;
      end;
    end;
  end;

ruleset offer : qp_t; pop0 : boolean; pop1 : boolean; pick : entry_t do
  rule "event arrives"
    !waiting_valid
    & (pop0 ? queued[0] > 0 : queued[0] = 0 | SEQUENCER_STALLS)
    & (pop1 ? queued[1] > 0 : queued[1] = 0 | SEQUENCER_STALLS)
    & (pick = 0 | free_entries() = 0)
  ==>
  begin
    waiting_valid := true;
    waiting := offer;
    cycle(pop0, pop1, pick);
  end;
end;

ruleset pop0 : boolean; pop1 : boolean; pick : entry_t do
  rule "no event arrives"
    (pop0 ? queued[0] > 0 : queued[0] = 0 | SEQUENCER_STALLS)
    & (pop1 ? queued[1] > 0 : queued[1] = 0 | SEQUENCER_STALLS)
    & (pick = 0 | free_entries() = 0)
  ==>
  begin
    cycle(pop0, pop1, pick);
  end;
end;

-- properties

function pipeline_empty() : boolean;
begin
  for s : stage_index_t do
    if stage[s].valid then
      return false;
    end;
  end;
  return !write_register.valid;
end;

invariant "one write-buffer entry per row"
  forall i : entry_t do
    forall j : entry_t do
      i = j | !buffer[i].valid | !buffer[j].valid | buffer[i].qp != buffer[j].qp
    end
  end;

invariant "timer queue within its credits"
  forall m : macro_t do
    reserved[m] + queued[m] <= TIMER_SLOTS
  end;

invariant "bank and buffer hold the last value once the pipeline is empty"
  pipeline_empty() ->
    forall q : qp_t do
      (entry_of(q) = NO_ENTRY ? bank[q] : buffer[entry_of(q)].value) = 0 & !owed[q]
    end;

liveness "a waiting event issues"
  !CHECK_PROGRESS | !waiting_valid;

liveness "the write buffer drains"
  !CHECK_PROGRESS | free_entries() = WB_DEPTH;
