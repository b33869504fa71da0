-- Dequeue bank pipeline model

const
  VOQS: 2;
  CELLS: 2;
  MAX_LENGTH: 2;
  MAX_ALLOWANCE: 2;
  DEFICIT_LIMIT: (MAX_LENGTH - 1) + CELLS * MAX_LENGTH + MAX_ALLOWANCE;

type
  voq_t: 0..VOQS - 1;
  cell_t: 0..CELLS - 1;
  length_t: 1..MAX_LENGTH;
  allowance_t: 1..MAX_ALLOWANCE;
  deficit_t: 0..2 * DEFICIT_LIMIT;
  count_t: 0..CELLS;
  backlog_t: 0..CELLS * MAX_LENGTH;

  kind_t: enum { LINK, GRANT, RELEASE, REWIND };
  engine_t: enum { IDLE, GRANTED, WAITING, CONTINUING };

  -- VOQ table entry
  entry_t: record
    deficit: deficit_t;
    count: count_t;
    backlog: backlog_t;
    head: cell_t;
    head_length: length_t;
    tail: cell_t;
  end;

  -- Packet record table entry, indexed by first cell
  record_t: record
    next: cell_t;
    next_length: length_t;
  end;

  packet_t: record
    voq: voq_t;
    cell: cell_t;
    length: length_t;
  end;

  op_t: record
    valid: boolean;
    kind: kind_t;
    voq: voq_t;
    cell: cell_t;
    length: length_t;
    allowance: allowance_t;

    -- VOQ table data and results
    read: entry_t;
    result: entry_t;
    write_c: boolean;
    write_h: boolean;
    write_t: boolean;

    -- Packet record write
    record_write: boolean;
    record_address: cell_t;
    record_data: record_t;

    -- Release
    fits: boolean;
    more: boolean;
    record_read: record_t;
    record_forward: boolean;

    -- Sequential reference results
    expect: entry_t;
    expect_fits: boolean;
    expect_more: boolean;
    expect_packet: packet_t;
  end;

var
  voq_table: array [voq_t] of entry_t;
  record_table: array [cell_t] of record_t;

  stage1: op_t;
  stage2: op_t;
  stage3: op_t;
  stage4: op_t;
  engine: engine_t;
  engine_voq: voq_t;

  -- Inputs
  link_pending: op_t;
  grant_pending: op_t;
  cell_used: array [cell_t] of boolean;
  link_down: boolean;

  -- In-flight packets, oldest first, and packets to put back
  inflight: array [0..CELLS - 1] of packet_t;
  inflight_count: count_t;
  rewind: array [0..CELLS - 1] of packet_t;
  rewind_count: count_t;

  -- Sequential reference
  reference: array [voq_t] of array [0..CELLS - 1] of packet_t;
  reference_count: array [voq_t] of count_t;
  reference_deficit: array [voq_t] of deficit_t;

procedure clear_op(var op: op_t);
begin
  undefine op;
  op.valid := false;
end;

function backlog_of(v: voq_t): backlog_t;
var total: backlog_t;
begin
  total := 0;
  for i: 0..CELLS - 1 do
    if i < reference_count[v] then total := total + reference[v][i].length; end;
  end;
  return total;
end;

-- Reference entry of a VOQ, with idle fields undefined
procedure reference_entry(v: voq_t; var e: entry_t);
begin
  undefine e;
  e.deficit := reference_deficit[v];
  e.count := reference_count[v];
  e.backlog := backlog_of(v);
  if reference_count[v] > 0 then
    e.head := reference[v][0].cell;
    e.head_length := reference[v][0].length;
    e.tail := reference[v][reference_count[v] - 1].cell;
  end;
end;

-- Apply an operation to the sequential reference as it enters the pipeline
procedure apply_reference(var op: op_t);
var v: voq_t;
var n: count_t;
begin
  v := op.voq;
  n := reference_count[v];
  switch op.kind
  case LINK:
    reference[v][n].voq := v;
    reference[v][n].cell := op.cell;
    reference[v][n].length := op.length;
    reference_count[v] := n + 1;
  case GRANT:
    reference_deficit[v] := reference_deficit[v] + op.allowance;
  case REWIND:
    for i: 0..CELLS - 2 do
      if CELLS - 2 - i < n then
        reference[v][CELLS - 1 - i] := reference[v][CELLS - 2 - i];
      end;
    end;
    reference[v][0].voq := v;
    reference[v][0].cell := op.cell;
    reference[v][0].length := op.length;
    reference_count[v] := n + 1;
    reference_deficit[v] := reference_deficit[v] + op.length;
  case RELEASE:
    op.expect_fits := n > 0;
    if n > 0 then op.expect_fits := reference[v][0].length <= reference_deficit[v]; end;
    if op.expect_fits then
      op.expect_packet := reference[v][0];
      reference_deficit[v] := reference_deficit[v] - reference[v][0].length;
      for i: 0..CELLS - 2 do
        if i + 1 < n then reference[v][i] := reference[v][i + 1]; end;
      end;
      undefine reference[v][n - 1];
      reference_count[v] := n - 1;
    end;
    op.expect_more := op.expect_fits & reference_count[v] > 0;
    if reference_count[v] = 0 then
      reference_deficit[v] := 0;
    end;
  end;
  reference_entry(v, op.expect);
end;

-- Stage 2: select forwarded VOQ table fields and compute the result.
-- Stage 3 holds the previous operation, stage 4 the one whose write
-- collided with this operation's read.
procedure execute(var op: op_t);
var e: entry_t;
var needs_head: boolean;
begin
  e := op.read;
  needs_head := op.kind = RELEASE | op.kind = REWIND;

  -- Forward from stage 4, then stage 3
  if stage4.valid & stage4.voq = op.voq then
    if stage4.write_c then
      e.deficit := stage4.result.deficit;
      e.count := stage4.result.count;
      e.backlog := stage4.result.backlog;
    end;
    if stage4.write_h then
      e.head := stage4.result.head;
      e.head_length := stage4.result.head_length;
    end;
    if stage4.write_t then e.tail := stage4.result.tail; end;
  end;
  if stage3.valid & stage3.voq = op.voq then
    if stage3.write_c then
      e.deficit := stage3.result.deficit;
      e.count := stage3.result.count;
      e.backlog := stage3.result.backlog;
    end;
    if stage3.write_h then
      if needs_head & stage3.kind = RELEASE then
        error "head needed from a release still reading its packet record";
      end;
      if stage3.kind != RELEASE then
        e.head := stage3.result.head;
        e.head_length := stage3.result.head_length;
      end;
    end;
    if stage3.write_t then e.tail := stage3.result.tail; end;
  end;

  op.result := e;
  op.write_c := false;
  op.write_h := false;
  op.write_t := false;
  op.record_write := false;
  undefine op.record_address;
  undefine op.record_data;

  switch op.kind
  case LINK:
    op.write_c := true;
    op.write_t := true;
    op.result.count := e.count + 1;
    op.result.backlog := e.backlog + op.length;
    op.result.tail := op.cell;
    if e.count = 0 then
      op.write_h := true;
      op.result.head := op.cell;
      op.result.head_length := op.length;
    else
      op.record_write := true;
      op.record_address := e.tail;
      op.record_data.next := op.cell;
      op.record_data.next_length := op.length;
    end;

  case GRANT:
    op.write_c := true;
    op.result.deficit := e.deficit + op.allowance;

  case REWIND:
    op.write_c := true;
    op.write_h := true;
    op.result.count := e.count + 1;
    op.result.backlog := e.backlog + op.length;
    op.result.deficit := e.deficit + op.length;
    op.result.head := op.cell;
    op.result.head_length := op.length;
    if e.count = 0 then
      op.write_t := true;
      op.result.tail := op.cell;
    else
      op.record_write := true;
      op.record_address := op.cell;
      op.record_data.next := e.head;
      op.record_data.next_length := e.head_length;
    end;

  case RELEASE:
    op.fits := e.count > 0;
    if op.fits then op.fits := e.head_length <= e.deficit; end;
    if op.fits then
      op.cell := e.head;
      op.length := e.head_length;
      assert op.cell = op.expect_packet.cell & op.length = op.expect_packet.length
        "released packet differs from the reference";
      op.write_c := true;
      op.result.count := e.count - 1;
      op.result.backlog := e.backlog - e.head_length;
      op.result.deficit := e.deficit - e.head_length;
      op.more := e.count > 1;
      if op.more then
        op.write_h := true;
      else
        op.result.deficit := 0;
        undefine op.result.head;
        undefine op.result.head_length;
        undefine op.result.tail;
      end;
    else
      op.more := false;
      if e.count = 0 then
        op.write_c := true;
        op.result.deficit := 0;
      end;
    end;
    assert op.fits = op.expect_fits "release decision differs from the reference";
    assert op.more = op.expect_more "grant end differs from the reference";
  end;

  -- Drop the fields that are not written
  if !op.write_c then
    undefine op.result.deficit;
    undefine op.result.count;
    undefine op.result.backlog;
  end;
  if !op.write_h | op.kind = RELEASE then
    undefine op.result.head;
    undefine op.result.head_length;
  end;
  if !op.write_t then undefine op.result.tail; end;
end;

-- Compare the fields an operation writes with the reference
procedure check_result(op: op_t);
begin
  if op.write_c then
    assert op.result.deficit = op.expect.deficit "deficit differs from the reference";
    assert op.result.count = op.expect.count "packet count differs from the reference";
    assert op.result.backlog = op.expect.backlog "backlog differs from the reference";
  end;
  if op.write_h then
    assert op.result.head = op.expect.head "head differs from the reference";
    assert op.result.head_length = op.expect.head_length "head length differs from the reference";
  end;
  if op.write_t then
    assert op.result.tail = op.expect.tail "tail differs from the reference";
  end;
end;

function pipeline_empty(): boolean;
begin
  return !stage1.valid & !stage2.valid & !stage3.valid & !stage4.valid;
end;

function release_in_pipeline(): boolean;
begin
  return stage1.valid & stage1.kind = RELEASE
    | stage2.valid & stage2.kind = RELEASE
    | stage3.valid & stage3.kind = RELEASE;
end;

startstate
begin
  for v: voq_t do
    undefine voq_table[v];
    voq_table[v].deficit := 0;
    voq_table[v].count := 0;
    voq_table[v].backlog := 0;
    for i: 0..CELLS - 1 do undefine reference[v][i]; end;
    reference_count[v] := 0;
    reference_deficit[v] := 0;
  end;
  for c: cell_t do
    undefine record_table[c];
    cell_used[c] := false;
  end;
  clear_op(stage1);
  clear_op(stage2);
  clear_op(stage3);
  clear_op(stage4);
  engine := IDLE;
  undefine engine_voq;
  clear_op(link_pending);
  clear_op(grant_pending);
  link_down := false;
  for i: 0..CELLS - 1 do
    undefine inflight[i];
    undefine rewind[i];
  end;
  inflight_count := 0;
  rewind_count := 0;
end;

-- Ingress lane offers a link request
ruleset v: voq_t; length: length_t do
  rule "link request"
    !link_pending.valid & exists c: cell_t do !cell_used[c] end
  ==>
  var done: boolean;
  begin
    done := false;
    for c: cell_t do
      if !done & !cell_used[c] then
        cell_used[c] := true;
        link_pending.cell := c;
        done := true;
      end;
    end;
    link_pending.valid := true;
    link_pending.kind := LINK;
    link_pending.voq := v;
    link_pending.length := length;
  end;
end;

-- Grant FIFO offers a grant
ruleset v: voq_t; allowance: allowance_t do
  rule "grant"
    !grant_pending.valid & !link_down
  ==>
  begin
    grant_pending.valid := true;
    grant_pending.kind := GRANT;
    grant_pending.voq := v;
    grant_pending.allowance := allowance;
  end;
end;

-- Link control frees the oldest in-flight packet
rule "free"
  inflight_count > 0 & !link_down
==>
begin
  cell_used[inflight[0].cell] := false;
  for i: 0..CELLS - 2 do
    if i + 1 < inflight_count then inflight[i] := inflight[i + 1]; end;
  end;
  inflight_count := inflight_count - 1;
  undefine inflight[inflight_count];
end;

rule "link fault"
  !link_down
==>
begin
  link_down := true;
  clear_op(grant_pending);
end;

-- Resume waits for the started grant to finish its releases
rule "resume"
  link_down & rewind_count = 0 & engine = IDLE & !release_in_pipeline()
==>
begin
  rewind := inflight;
  rewind_count := inflight_count;
  for i: 0..CELLS - 1 do undefine inflight[i]; end;
  inflight_count := 0;
  link_down := false;
end;

rule "clock"
  true
==>
var next1: op_t;
var next2: op_t;
var next3: op_t;
var voq_read: entry_t;
var record_read: record_t;
var record_forward: boolean;
var n: count_t;
begin
  -- Sample both tables before this edge's writes
  if stage1.valid then
    voq_read := voq_table[stage1.voq];
  else
    undefine voq_read;
  end;
  undefine record_read;
  record_forward := false;

  -- Stage 3: finish a release with its packet record and write the tables
  if stage3.valid then
    if stage3.kind = RELEASE & stage3.write_h then
      if stage3.record_forward then
        stage3.result.head := stage4.record_data.next;
        stage3.result.head_length := stage4.record_data.next_length;
      else
        stage3.result.head := stage3.record_read.next;
        stage3.result.head_length := stage3.record_read.next_length;
      end;
    end;
    check_result(stage3);
  end;

  -- Stage 2: compute, and read the packet record for a release
  next3 := stage2;
  if stage2.valid then
    execute(next3);
    if next3.kind = RELEASE & next3.fits & next3.more then
      next3.record_read := record_table[next3.cell];
      next3.record_forward := stage3.valid & stage3.record_write
                              & stage3.record_address = next3.cell;
    end;
    if next3.kind = RELEASE & next3.fits then
      assert inflight_count < CELLS "in-flight list overflow";
      inflight[inflight_count].voq := next3.voq;
      inflight[inflight_count].cell := next3.cell;
      inflight[inflight_count].length := next3.length;
      inflight_count := inflight_count + 1;
    end;
  end;

  -- Write the tables
  if stage3.valid then
    if stage3.write_c then
      voq_table[stage3.voq].deficit := stage3.result.deficit;
      voq_table[stage3.voq].count := stage3.result.count;
      voq_table[stage3.voq].backlog := stage3.result.backlog;
    end;
    if stage3.write_h then
      voq_table[stage3.voq].head := stage3.result.head;
      voq_table[stage3.voq].head_length := stage3.result.head_length;
    end;
    if stage3.kind = RELEASE & stage3.fits & !stage3.more then
      undefine voq_table[stage3.voq].head;
      undefine voq_table[stage3.voq].head_length;
      undefine voq_table[stage3.voq].tail;
    end;
    if stage3.write_t then
      voq_table[stage3.voq].tail := stage3.result.tail;
    end;
    if stage3.record_write then
      record_table[stage3.record_address] := stage3.record_data;
    end;
  end;

  -- Grant engine follows the release decision
  if stage2.valid & stage2.kind = RELEASE then
    if next3.more then engine := CONTINUING; else engine := IDLE; undefine engine_voq; end;
  end;

  -- Stage 1 to stage 2
  next2 := stage1;
  if stage1.valid then next2.read := voq_read; end;

  -- Issue: release loop, then rewind, then link, then a new grant
  clear_op(next1);
  if engine = GRANTED | engine = CONTINUING then
    next1.valid := true;
    next1.kind := RELEASE;
    next1.voq := engine_voq;
    engine := WAITING;
  elsif rewind_count > 0 then
    n := rewind_count - 1;
    next1.valid := true;
    next1.kind := REWIND;
    next1.voq := rewind[n].voq;
    next1.cell := rewind[n].cell;
    next1.length := rewind[n].length;
    undefine rewind[n];
    rewind_count := n;
  elsif link_pending.valid then
    next1 := link_pending;
    clear_op(link_pending);
  elsif grant_pending.valid & engine = IDLE & !link_down then
    next1 := grant_pending;
    clear_op(grant_pending);
    engine := GRANTED;
    engine_voq := next1.voq;
  end;
  if next1.valid then apply_reference(next1); end;

  -- Shift
  stage4 := stage3;
  if stage4.valid then
    undefine stage4.read;
    undefine stage4.expect;
    undefine stage4.expect_fits;
    undefine stage4.expect_more;
    undefine stage4.expect_packet;
    undefine stage4.record_read;
    undefine stage4.record_forward;
  end;
  stage3 := next3;
  if stage3.valid then undefine stage3.read; end;
  stage2 := next2;
  stage1 := next1;
end;

-- Properties

-- Walk the tables of an idle bank and compare them with the reference
function tables_match(): boolean;
var c: cell_t;
begin
  for v: voq_t do
    if voq_table[v].deficit != reference_deficit[v] then return false; end;
    if voq_table[v].count != reference_count[v] then return false; end;
    if voq_table[v].backlog != backlog_of(v) then return false; end;
    if reference_count[v] > 0 then
      if voq_table[v].tail != reference[v][reference_count[v] - 1].cell then return false; end;
      c := voq_table[v].head;
      if voq_table[v].head_length != reference[v][0].length then return false; end;
      for i: 0..CELLS - 1 do
        if i < reference_count[v] then
          if c != reference[v][i].cell then return false; end;
          if i + 1 < reference_count[v] then
            if record_table[c].next_length != reference[v][i + 1].length then return false; end;
            c := record_table[c].next;
          end;
        end;
      end;
    end;
  end;
  return true;
end;

function holders(c: cell_t): 0..2 * CELLS + 2;
var total: 0..2 * CELLS + 2;
begin
  total := 0;
  if link_pending.valid & link_pending.cell = c then total := total + 1; end;
  if stage1.valid & stage1.kind = RELEASE & stage1.expect_fits
     & stage1.expect_packet.cell = c then total := total + 1; end;
  if stage2.valid & stage2.kind = RELEASE & stage2.expect_fits
     & stage2.expect_packet.cell = c then total := total + 1; end;
  for v: voq_t do
    for i: 0..CELLS - 1 do
      if i < reference_count[v] & reference[v][i].cell = c then total := total + 1; end;
    end;
  end;
  for i: 0..CELLS - 1 do
    if i < inflight_count & inflight[i].cell = c then total := total + 1; end;
    if i < rewind_count & rewind[i].cell = c then total := total + 1; end;
  end;
  return total;
end;

invariant "idle tables match the sequential reference"
  !(pipeline_empty() & engine = IDLE) | tables_match();

invariant "every used cell in exactly one place"
  forall c: cell_t do holders(c) = (cell_used[c] ? 1 : 0) end;

invariant "deficit within its bound"
  forall v: voq_t do reference_deficit[v] <= DEFICIT_LIMIT end;

liveness "bank can drain"
  pipeline_empty() & inflight_count = 0 & rewind_count = 0
  & forall v: voq_t do reference_count[v] = 0 end;
