-- ============================================================================
-- qm_pipeline.m
-- Link SRAM port of the queue manager, cycle by cycle
-- ============================================================================

-- ============================================================================
-- Sizes
-- ============================================================================

const
  CELLS    : 3;
  READERS  : 2;
  PREFETCH : 2;
  JOBS     : 2;
  MAX_CELLS_PER_FRAME : 2;

type
  cell_t    : scalarset(CELLS);
  count_t   : 0..CELLS;
  readers_t : 0..READERS;
  reader_t  : 0..READERS-1;

  link_t : record
    next    : cell_t;
    last    : boolean;
    readers : readers_t;
  end;

  -- Owner of a cell, held only by the model
  owner_t : enum { FREE, BUILDING, PENDING, LIVE, RETURNING };

  read_kind_t : enum { READ_RELEASE, READ_WALK, READ_REFILL };

  read_t : record
    valid : boolean;
    kind  : read_kind_t;
    cell  : cell_t;
    tail  : cell_t;         -- release only
  end;

  job_t : record
    head : cell_t;
    tail : cell_t;
  end;

  builder_state_t : enum { B_IDLE, B_ALLOC, B_LINK, B_LAST, B_ENQUEUE, B_FREE };

-- ============================================================================
-- State
-- ============================================================================

var
  -- Link SRAM and its output
  link_ram      : array [cell_t] of link_t;
  dout          : link_t;           -- A_DOUT after a read edge
  capture       : link_t;           -- capture flops under the pins

  -- Read pipeline: issued last cycle, data in capture this cycle
  read1         : read_t;
  read2         : read_t;

  -- Reader-count write-back of the previous cycle
  wb_valid      : boolean;
  wb_cell       : cell_t;
  wb_readers    : readers_t;

  -- Free list, prefetch and count
  list_head     : cell_t;
  list_tail     : cell_t;
  list_empty    : boolean;
  prefetch      : array [0..PREFETCH-1] of cell_t;
  prefetch_count : 0..PREFETCH;
  refill_busy   : boolean;
  refill_update : boolean;
  free_cells    : count_t;

  -- Free engine
  jobs          : array [0..JOBS-1] of job_t;
  job_count     : 0..JOBS;
  walk_active   : boolean;
  walk_cell     : cell_t;
  walk_head     : cell_t;
  walk_tail     : cell_t;
  walk_count    : count_t;
  walk_reading  : boolean;
  splice_valid  : boolean;

  -- One assembler and the readers
  builder       : builder_state_t;
  build_head    : cell_t;
  build_tail    : cell_t;
  build_cells   : 0..MAX_CELLS_PER_FRAME;
  build_pending : cell_t;
  build_size    : 1..MAX_CELLS_PER_FRAME;
  build_readers : readers_t;
  build_md      : boolean;
  release_req   : array [reader_t] of boolean;
  release_head  : array [reader_t] of cell_t;
  release_tail  : array [reader_t] of cell_t;

  -- Pending free register of the assembler and the link write of its append
  free_pending  : boolean;
  pending_head  : cell_t;
  pending_tail  : cell_t;
  append_wait   : boolean;
  append_cell   : cell_t;
  append_next   : cell_t;

  -- Model only
  owner         : array [cell_t] of owner_t;
  linked        : array [cell_t] of boolean;    -- link word written in its frame
  frame_tail    : array [cell_t] of cell_t;
  outstanding   : array [cell_t] of readers_t;
  to_release    : array [cell_t] of array [reader_t] of boolean;

-- ============================================================================
-- Helpers
-- ============================================================================

function count_owned(kind : owner_t) : count_t;
var total : count_t;
begin
  total := 0;
  for cell : cell_t do
    if owner[cell] = kind then
      total := total + 1;
    end;
  end;
  return total;
end;

function in_prefetch(cell : cell_t) : boolean;
begin
  for slot : 0..PREFETCH-1 do
    if slot < prefetch_count then
      if prefetch[slot] = cell then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure clear_read(var stage : read_t);
begin
  undefine stage;
  stage.valid := false;
end;

procedure push_job(head : cell_t; tail : cell_t);
begin
  assert job_count < JOBS "free job lost";
  jobs[job_count].head := head;
  jobs[job_count].tail := tail;
  job_count := job_count + 1;
end;

-- Cell after this one on the held chain, through the append while it is out
function held_next(cell : cell_t) : cell_t;
begin
  if append_wait then
    if cell = append_cell then
      return append_next;
    end;
  end;
  return link_ram[cell].next;
end;

function on_held(target : cell_t) : boolean;
var cell : cell_t;
var steps : count_t;
begin
  if !free_pending then
    return false;
  end;
  cell := pending_head;
  steps := 0;
  while cell != pending_tail & cell != target & steps < CELLS - 1 do
    cell := held_next(cell);
    steps := steps + 1;
  end;
  return cell = target;
end;

-- Held chain from head to tail through written link words
function held_linked() : boolean;
var cell : cell_t;
var steps : count_t;
begin
  cell := pending_head;
  steps := 0;
  while cell != pending_tail do
    if steps = CELLS - 1 then
      return false;
    end;
    if !(append_wait & cell = append_cell) then
      if !linked[cell] then
        return false;
      end;
      if link_ram[cell].last then
        return false;
      end;
    end;
    cell := held_next(cell);
    steps := steps + 1;
  end;
  return true;
end;

procedure mark_returning(head : cell_t; pending : boolean);
var cell : cell_t;
var done : boolean;
begin
  cell := head;
  done := false;
  while !done do
    if pending then
      assert owner[cell] = PENDING "pending free of a cell not in the register";
    else
      assert owner[cell] = LIVE | owner[cell] = BUILDING "return of a cell not in a frame";
    end;
    owner[cell] := RETURNING;
    done := cell = frame_tail[head];
    if !done then
      assert linked[cell] & !link_ram[cell].last "chain not linked through to its tail";
      cell := link_ram[cell].next;
    end;
  end;
  undefine frame_tail[head];
  undefine outstanding[head];
  undefine to_release[head];
end;

-- Building chain into the empty register, or joined onto the tail of the
-- chain that it holds by one link write
procedure close_chain();
var cell : cell_t;
var done : boolean;
begin
  cell := build_head;
  done := false;
  while !done do
    assert owner[cell] = BUILDING "pending free of a cell not in the frame";
    owner[cell] := PENDING;
    done := cell = build_tail;
    if !done then
      cell := link_ram[cell].next;
    end;
  end;
  if free_pending then
    assert !append_wait "append overwrites a link request";
    append_wait := true;
    append_cell := pending_tail;
    append_next := build_head;
    undefine frame_tail[build_head];
  else
    free_pending := true;
    pending_head := build_head;
  end;
  pending_tail := build_tail;
  frame_tail[pending_head] := build_tail;
  builder := B_IDLE;
end;

-- ============================================================================
-- Start state: init has linked every cell into the free list
-- ============================================================================

startstate "init done"
var previous : cell_t;
var first : boolean;
begin
  first := true;
  for cell : cell_t do
    undefine link_ram[cell];
    owner[cell] := FREE;
    linked[cell] := false;
    undefine frame_tail[cell];
    undefine outstanding[cell];
    undefine to_release[cell];
    if first then
      list_head := cell;
      first := false;
    else
      link_ram[previous].next := cell;
      link_ram[previous].last := false;
      link_ram[previous].readers := 0;
    end;
    previous := cell;
  end;
  list_tail := previous;
  list_empty := false;
  undefine prefetch;
  prefetch_count := 0;
  refill_busy := false;
  refill_update := false;
  free_cells := CELLS;
  undefine dout;
  undefine capture;
  clear_read(read1);
  clear_read(read2);
  wb_valid := false;
  undefine wb_cell;
  undefine wb_readers;
  undefine jobs;
  job_count := 0;
  walk_active := false;
  undefine walk_cell;
  undefine walk_head;
  undefine walk_tail;
  undefine walk_count;
  walk_reading := false;
  splice_valid := false;
  builder := B_IDLE;
  undefine build_head;
  undefine build_tail;
  undefine build_cells;
  undefine build_pending;
  undefine build_size;
  undefine build_readers;
  undefine build_md;
  for reader : reader_t do
    release_req[reader] := false;
    undefine release_head[reader];
    undefine release_tail[reader];
  end;
  free_pending := false;
  undefine pending_head;
  undefine pending_tail;
  append_wait := false;
  undefine append_cell;
  undefine append_next;
end;

-- ============================================================================
-- Requesters: one assembler and the readers
-- ============================================================================

ruleset size : 1..MAX_CELLS_PER_FRAME do
  ruleset readers : 0..READERS do
    ruleset md : boolean do
      rule "frame starts"
        builder = B_IDLE & (md | readers > 0)
      ==>
      begin
        builder := B_ALLOC;
        build_size := size;
        build_readers := readers;
        build_md := md;
        build_cells := 0;
      end;
    end;
  end;
end;

-- An aborted frame is freed by its assembler, head to tail as linked so far
rule "frame aborts"
  (builder = B_ALLOC & build_cells = 1) | (builder = B_LAST & build_cells = 2)
==>
begin
  builder := B_FREE;
end;

ruleset reader : reader_t do
  ruleset head : cell_t do
    rule "reader finishes"
      !release_req[reader]
      & owner[head] = LIVE
      & to_release[head][reader]
    ==>
    begin
      to_release[head][reader] := false;
      release_req[reader] := true;
      release_head[reader] := head;
      release_tail[reader] := frame_tail[head];
    end;
  end;
end;

procedure make_live();
begin
  owner[build_head] := LIVE;
  frame_tail[build_head] := build_tail;
  for reader : reader_t do
    to_release[build_head][reader] := reader < build_readers;
  end;
  outstanding[build_head] := build_readers;
end;

-- ============================================================================
-- One core clock cycle of the queue manager
-- ============================================================================

-- Another port's free request can win the job slot, and another port's
-- link write the link port, in any cycle
ruleset passed : boolean do
ruleset taken : boolean do

  rule "clock"
    (!passed | (free_pending & !append_wait))
    & (!taken | append_wait | builder = B_LINK | builder = B_LAST)
  ==>
  var port_used       : boolean;
  var value           : readers_t;
  var updated         : link_t;
  var next_wb_valid   : boolean;
  var next_wb_cell    : cell_t;
  var next_wb_readers : readers_t;
  var issued          : read_t;
  var reserved        : 0..JOBS+2;
  var granted         : boolean;
  var alloc_cell      : cell_t;
  var new_head        : cell_t;
  var cell            : cell_t;
  var walked          : count_t;
  var done            : boolean;
  var append_out      : boolean;
  begin
    append_out := append_wait;
    port_used := false;
    clear_read(issued);
    next_wb_valid := false;
    undefine next_wb_cell;
    undefine next_wb_readers;

    -- Free job slots held by queued jobs and by releases in the pipeline
    reserved := job_count
              + (read1.valid & read1.kind = READ_RELEASE ? 1 : 0)
              + (read2.valid & read2.kind = READ_RELEASE ? 1 : 0);

    -- Reader-count write-back, fixed two cycles after its read
    if read2.valid & read2.kind = READ_RELEASE then
      if wb_valid & wb_cell = read2.cell then
        value := wb_readers;
      else
        value := capture.readers;
      end;
      assert value = outstanding[read2.cell] "reader count lost a decrement";
      assert value > 0 "release below zero";
      updated := capture;
      updated.readers := value - 1;
      link_ram[read2.cell] := updated;
      port_used := true;
      next_wb_valid := true;
      next_wb_cell := read2.cell;
      next_wb_readers := value - 1;
      outstanding[read2.cell] := value - 1;
      if value = 1 then
        mark_returning(read2.cell, false);
        push_job(read2.cell, read2.tail);
      else
        reserved := reserved - 1;
      end;
    end;

    -- Walk step: count the cell and follow its link
    if read2.valid & read2.kind = READ_WALK then
      walk_reading := false;
      walk_count := walk_count + 1;
      walk_cell := capture.next;
    end;

    -- Refill return moves the list head, unless the list ran empty
    if read2.valid & read2.kind = READ_REFILL then
      refill_busy := false;
      if refill_update then
        new_head := capture.next;
        assert owner[new_head] = FREE "free list head points at a used cell";
        assert !in_prefetch(new_head) "free list head already prefetched";
        list_head := new_head;
      end;
      refill_update := false;
    end;

    -- Pending free register and its job slot. The register is not offered
    -- while its append link write is out. The slot is granted before the
    -- assembler closes, so a chain goes in as the old one leaves.
    if free_pending & !append_wait & !passed & reserved < JOBS then
      reserved := reserved + 1;
      mark_returning(pending_head, true);
      push_job(pending_head, pending_tail);
      free_pending := false;
      undefine pending_head;
      undefine pending_tail;
    end;

    -- Unqueued close, always in this cycle
    if builder = B_FREE then
      close_chain();
    end;

    -- MD enqueue: head-link write with the count, or the chain back to the
    -- assembler when no port took it
    if builder = B_ENQUEUE then
      if build_readers = 0 then
        builder := B_FREE;
      elsif !port_used then
        link_ram[build_head].readers := build_readers;
        port_used := true;
        make_live();
        builder := B_IDLE;
      end;
    end;

    -- Assembler link writes: the append, a full cell, then the last word
    if !port_used & taken then
      port_used := true;
    elsif !port_used & append_out then
      assert owner[append_cell] = PENDING & owner[append_next] = PENDING
             "append link write outside the held chain";
      link_ram[append_cell].next := append_next;
      link_ram[append_cell].last := false;
      link_ram[append_cell].readers := 0;
      linked[append_cell] := true;
      append_wait := false;
      undefine append_cell;
      undefine append_next;
      port_used := true;
    elsif !port_used & builder = B_LINK then
      link_ram[build_tail].next := build_pending;
      link_ram[build_tail].last := false;
      link_ram[build_tail].readers := (build_md ? 0 : build_readers);
      linked[build_tail] := true;
      build_tail := build_pending;
      undefine build_pending;
      builder := B_LAST;
      port_used := true;
    elsif !port_used & builder = B_LAST then
      link_ram[build_tail].last := true;
      undefine link_ram[build_tail].next;
      linked[build_tail] := true;
      if build_head = build_tail & !build_md then
        link_ram[build_tail].readers := build_readers;
      else
        link_ram[build_tail].readers := 0;
      end;
      port_used := true;
      if build_md then
        frame_tail[build_head] := build_tail;
        builder := B_ENQUEUE;
      else
        make_live();
        builder := B_IDLE;
      end;
    end;

    -- Splice of a walked chain into the free list
    if splice_valid & !port_used then
      cell := walk_head;
      walked := 0;
      done := false;
      while !done do
        assert owner[cell] = RETURNING "splice of a cell outside the walked chain";
        owner[cell] := FREE;
        linked[cell] := false;
        walked := walked + 1;
        done := cell = walk_tail;
        if !done then
          cell := link_ram[cell].next;
        end;
      end;
      assert walked = walk_count "walk count differs from the chain";
      if list_empty then
        list_head := walk_head;
      else
        link_ram[list_tail].next := walk_head;
        link_ram[list_tail].last := false;
        port_used := true;
      end;
      list_tail := walk_tail;
      list_empty := false;
      free_cells := free_cells + walk_count;
      splice_valid := false;
      walk_active := false;
      undefine walk_cell;
      undefine walk_head;
      undefine walk_tail;
      undefine walk_count;
    end;

    -- Release: one read-modify-write may start in a cycle with the port free
    if !port_used & reserved < JOBS then
      granted := false;
      for reader : reader_t do
        if !granted & release_req[reader] then
          granted := true;
          release_req[reader] := false;
          issued.valid := true;
          issued.kind := READ_RELEASE;
          issued.cell := release_head[reader];
          issued.tail := release_tail[reader];
          undefine release_head[reader];
          undefine release_tail[reader];
          port_used := true;
        end;
      end;
    end;

    -- Walk read, skipped for the tail itself
    if walk_active & !walk_reading & !splice_valid then
      if walk_cell = walk_tail then
        walk_count := walk_count + 1;
        splice_valid := true;
      elsif !port_used then
        assert owner[walk_cell] = RETURNING "walk reads a cell outside its chain";
        assert linked[walk_cell] "walk reads an unwritten link word";
        assert !link_ram[walk_cell].last "walk reads a last link word";
        issued.valid := true;
        issued.kind := READ_WALK;
        issued.cell := walk_cell;
        walk_reading := true;
        port_used := true;
      end;
    end;

    -- Refill of the prefetch FIFO
    if !port_used & !refill_busy & !list_empty & prefetch_count < PREFETCH then
      assert owner[list_head] = FREE "prefetch of a used cell";
      assert !in_prefetch(list_head) "cell prefetched twice";
      issued.valid := true;
      issued.kind := READ_REFILL;
      issued.cell := list_head;
      prefetch[prefetch_count] := list_head;
      prefetch_count := prefetch_count + 1;
      refill_busy := true;
      refill_update := list_head != list_tail;
      if list_head = list_tail then
        list_empty := true;
      end;
      port_used := true;
    end;

    -- Allocation from the prefetch FIFO, no SRAM access. The cell request
    -- waits while the append holds the assembler's link request register.
    if builder = B_ALLOC & prefetch_count > 0 & !append_out then
      alloc_cell := prefetch[0];
      assert owner[alloc_cell] = FREE "allocated cell not free";
      owner[alloc_cell] := BUILDING;
      free_cells := free_cells - 1;
      if prefetch_count = 2 then
        prefetch[0] := prefetch[1];
      end;
      undefine prefetch[prefetch_count - 1];
      prefetch_count := prefetch_count - 1;
      build_cells := build_cells + 1;
      if build_cells = 1 then
        build_head := alloc_cell;
        build_tail := alloc_cell;
        builder := (build_size = 1 ? B_LAST : B_ALLOC);
      else
        build_pending := alloc_cell;
        builder := B_LINK;
      end;
    end;

    -- Free engine takes the next job
    if !walk_active & !splice_valid & job_count > 0 then
      walk_active := true;
      walk_head := jobs[0].head;
      walk_tail := jobs[0].tail;
      walk_cell := jobs[0].head;
      walk_count := 0;
      walk_reading := false;
      if job_count = 2 then
        jobs[0] := jobs[1];
      end;
      undefine jobs[job_count - 1];
      job_count := job_count - 1;
    end;

    -- SRAM output and capture flops
    if read1.valid then
      capture := dout;
    else
      undefine capture;
    end;
    if issued.valid then
      dout := link_ram[issued.cell];
    else
      undefine dout;
    end;
    if read1.valid then
      read2 := read1;
    else
      clear_read(read2);
    end;
    if issued.valid then
      read1 := issued;
    else
      clear_read(read1);
    end;
    wb_valid := next_wb_valid;
    if next_wb_valid then
      wb_cell := next_wb_cell;
      wb_readers := next_wb_readers;
    else
      undefine wb_cell;
      undefine wb_readers;
    end;
    if builder = B_IDLE then
      undefine build_head;
      undefine build_tail;
      undefine build_cells;
      undefine build_size;
      undefine build_readers;
      undefine build_md;
    end;
  end;

end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "free count matches free cells"
  free_cells = count_owned(FREE);

invariant "prefetched cells are free"
  forall slot : 0..PREFETCH-1 do
    slot < prefetch_count -> owner[prefetch[slot]] = FREE
  end;

-- A chain is never lost or freed twice through the pending register
invariant "pending cells are the held chain"
  forall cell : cell_t do
    (owner[cell] = PENDING) = on_held(cell)
  end;

invariant "held chain reaches its tail through written links"
  free_pending -> held_linked();

invariant "append joins the held chain to a closed chain"
  append_wait
  -> (free_pending
      & owner[append_cell] = PENDING
      & append_cell != pending_tail
      & on_held(append_next));

-- The close's append needs only the link request register, which is
-- always free by then
invariant "an unqueued close never waits"
  builder = B_FREE -> !append_wait;

invariant "one link request per assembler"
  append_wait -> (builder != B_LINK & builder != B_LAST);

function idle() : boolean;
begin
  return builder = B_IDLE
       & !free_pending
       & !append_wait
       & job_count = 0
       & !walk_active
       & !read1.valid
       & !read2.valid
       & (forall reader : reader_t do !release_req[reader] end)
       & count_owned(LIVE) = 0;
end;

invariant "all cells free when traffic stops"
  idle() -> free_cells = CELLS;

liveness "traffic drains"
  idle() & free_cells = CELLS;
