-- ============================================================================
-- buffer_protocol.m
-- Cell buffer message protocol between spine units
-- ============================================================================

-- ============================================================================
-- Sizes
-- ============================================================================

const
  INGRESS       : 1;   -- assembler of port 0
  READERS       : 2;   -- readers of ports 1 and 2
  FIRST_EGRESS  : 1;
  CELLS         : 4;
  WORDS      : 1;   -- words per cell
  MAX_WORDS  : 2;   -- longest frame, so two cells
  RESERVE    : 1;   -- PD reserve in cells
  MASKS      : 4;   -- 2 ^ READERS
  TOGGLED    : 1;   -- readers whose PORT_CONTROL[0] changes, port 1

type
  cell_t    : scalarset(CELLS);
  ingress_t : 0..INGRESS-1;
  reader_t  : 0..READERS-1;
  count_t   : 0..CELLS;
  length_t  : 1..MAX_WORDS;
  offset_t  : 0..MAX_WORDS;
  slot_t    : 0..WORDS-1;
  index_t   : 0..1;        -- cell number within a frame
  readers_t : 0..READERS;

  -- Frame identity (its ingress port), held only by the model
  tag_t : ingress_t;

  word_t : record
    tag   : tag_t;
    index : 0..MAX_WORDS-1;
  end;

  link_t : record
    next    : cell_t;
    last    : boolean;
    words   : 1..WORDS;
    bad     : boolean;
    readers : readers_t;
    tag     : tag_t;        -- writer of the word, model only
  end;

  descriptor_t : record
    valid  : boolean;
    head   : cell_t;
    tag    : tag_t;
    length : length_t;
  end;

  asm_state_t : enum {
    ASM_IDLE,       -- between frames
    ASM_FIRST,      -- first cell requested
    ASM_WRITE,      -- storing words
    ASM_NEXT,       -- next cell requested
    ASM_LINK,       -- link word of the full cell requested
    ASM_DECIDE,     -- all words stored or aborted, decision not yet seen
    ASM_LAST,       -- last link word requested
    ASM_ENQUEUE,    -- MD enqueue requested
    ASM_FREE        -- unqueued chain closes, one step
  };

  outcome_t : enum { UNDECIDED, MISS, PD, MD };

  assembler_t : record
    state    : asm_state_t;
    tag      : tag_t;
    length   : length_t;
    written  : offset_t;      -- wr_bytes in words
    busy     : boolean;       -- wr_busy
    head     : cell_t;        -- wr_head
    current  : cell_t;
    index    : index_t;
    pending  : cell_t;        -- next cell while its link write waits
    outcome  : outcome_t;
    mask     : 0..MASKS-1;
    readers  : readers_t;
    copies   : 0..MASKS-1;    -- ports taken at the PD check
    enqueue  : boolean;       -- PD descriptors checked, not yet written
    aborted  : boolean;       -- refused, dropped or ended bad
  end;

  -- Unqueued chains to free, held while the next frame starts
  pending_t : record
    valid : boolean;
    head  : cell_t;
    tail  : cell_t;
  end;

  -- Link write that joins a closed chain onto the held chain's tail
  append_t : record
    valid : boolean;
    cell  : cell_t;
    next  : cell_t;
  end;

  rd_state_t : enum {
    RD_IDLE,        -- no copy
    RD_RUN,         -- copy being sent or discarded
    RD_RESEND       -- copy held for a start from its head
  };

  reader_t_rec : record
    state      : rd_state_t;
    head       : cell_t;
    tag        : tag_t;
    length     : length_t;
    current    : cell_t;
    index      : index_t;
    sent       : offset_t;    -- words handed to the slice
    link_known : boolean;
    link       : link_t;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  free_list  : array [cell_t] of boolean;
  free_cells : count_t;
  link_ram   : array [cell_t] of link_t;
  data_ram   : array [cell_t] of array [slot_t] of word_t;
  owner      : array [cell_t] of tag_t;          -- model only
  holding    : array [ingress_t] of boolean;     -- queue manager copy of holds
  assembler  : array [ingress_t] of assembler_t;
  pending    : array [ingress_t] of pending_t;
  append     : array [ingress_t] of append_t;
  in_pending : array [cell_t] of boolean;        -- model only
  reader     : array [reader_t] of reader_t_rec;
  fifo       : array [reader_t] of descriptor_t;
  enabled    : array [reader_t] of boolean;      -- PORT_CONTROL[0]

-- ============================================================================
-- Helpers
-- ============================================================================

function mask_bit(mask : 0..MASKS-1; port : reader_t) : boolean;
var value : 0..MASKS-1;
begin
  value := mask;
  for step : reader_t do
    if step < port then
      value := value / 2;
    end;
  end;
  return value % 2 = 1;
end;

-- Copy check of PD at the decision and of MD at the enqueue
function accepted(mask : 0..MASKS-1; egress : reader_t; port : ingress_t) : boolean;
begin
  return mask_bit(mask, egress)
       & egress + FIRST_EGRESS != port
       & enabled[egress]
       & !fifo[egress].valid;
end;

function port_bit(port : reader_t) : 0..MASKS-1;
var value : 0..MASKS-1;
begin
  value := 1;
  for step : reader_t do
    if step < port then
      value := value * 2;
    end;
  end;
  return value;
end;

function same_tag(a : tag_t; b : tag_t) : boolean;
begin
  return a = b;
end;

procedure take_cell(cell : cell_t; tag : tag_t);
begin
  assert free_list[cell] "allocated cell not free";
  free_list[cell] := false;
  free_cells := free_cells - 1;
  owner[cell] := tag;
end;

procedure clear_cell(cell : cell_t);
begin
  undefine owner[cell];
  undefine link_ram[cell];
  undefine data_ram[cell];
end;

-- Walk head to tail and return every cell
procedure free_chain(head : cell_t; tail : cell_t; tag : tag_t);
var cell : cell_t;
var next : cell_t;
var done : boolean;
begin
  cell := head;
  done := false;
  while !done do
    assert !free_list[cell] "cell freed twice";
    assert same_tag(owner[cell], tag) "cell of another frame freed";
    done := cell = tail;
    if !done then
      assert !isundefined(link_ram[cell].next) "walk reads an unwritten link word";
      assert !link_ram[cell].last "walk follows a last link word";
      assert same_tag(link_ram[cell].tag, tag) "walk follows a stale link word";
      next := link_ram[cell].next;
    end;
    free_list[cell] := true;
    free_cells := free_cells + 1;
    clear_cell(cell);
    if !done then
      cell := next;
    end;
  end;
end;

-- Chain head to tail into the empty register, or joined onto the tail of
-- the chain that it holds. Its words and its tail's link word are never
-- read again, so they are undefined to keep the state count down.
procedure close_chain(port : ingress_t; head : cell_t; tail : cell_t);
var cell : cell_t;
var done : boolean;
begin
  cell := head;
  done := false;
  while !done do
    assert !in_pending[cell] "chain handed to the free register twice";
    in_pending[cell] := true;
    undefine data_ram[cell];
    done := cell = tail;
    if !done then
      cell := link_ram[cell].next;
    end;
  end;
  undefine link_ram[tail];
  alias f : pending[port] do
    if f.valid then
      assert !append[port].valid "append overwrites a link request";
      append[port].valid := true;
      append[port].cell := f.tail;
      append[port].next := head;
    else
      f.valid := true;
      f.head := head;
    end;
    f.tail := tail;
  end;
end;

-- Cell after this one on the held chain, through the append while it is out
function held_next(port : ingress_t; cell : cell_t) : cell_t;
begin
  if append[port].valid then
    if append[port].cell = cell then
      return append[port].next;
    end;
  end;
  return link_ram[cell].next;
end;

function at_append(port : ingress_t; cell : cell_t) : boolean;
begin
  if append[port].valid then
    return append[port].cell = cell;
  end;
  return false;
end;

-- Held chain from head to tail through written link words of the port
function held_linked(port : ingress_t) : boolean;
var cell : cell_t;
var steps : count_t;
begin
  cell := pending[port].head;
  steps := 0;
  while cell != pending[port].tail do
    if steps = CELLS - 1 then
      return false;
    end;
    if !at_append(port, cell) then
      if isundefined(link_ram[cell].next) then
        return false;
      end;
      if link_ram[cell].last | !same_tag(link_ram[cell].tag, port) then
        return false;
      end;
    end;
    cell := held_next(port, cell);
    steps := steps + 1;
  end;
  return true;
end;

function on_held(port : ingress_t; target : cell_t) : boolean;
var cell : cell_t;
var steps : count_t;
begin
  if !pending[port].valid then
    return false;
  end;
  cell := pending[port].head;
  steps := 0;
  while cell != target & cell != pending[port].tail & steps < CELLS - 1 do
    if !at_append(port, cell) & isundefined(link_ram[cell].next) then
      return false;
    end;
    cell := held_next(port, cell);
    steps := steps + 1;
  end;
  return cell = target;
end;

procedure assembler_idle(port : ingress_t);
begin
  undefine assembler[port];
  assembler[port].state := ASM_IDLE;
  assembler[port].busy := false;
end;

procedure reader_idle(port : reader_t);
begin
  undefine reader[port];
  reader[port].state := RD_IDLE;
end;

-- A discard walks the chain as a send does
procedure reader_start(port : reader_t);
begin
  alias r : reader[port] do
    r.current := r.head;
    r.index := 0;
    r.sent := 0;
    r.link_known := false;
    r.state := RD_RUN;
  end;
end;

procedure reset_all();
begin
  for cell : cell_t do
    free_list[cell] := true;
    in_pending[cell] := false;
    clear_cell(cell);
  end;
  free_cells := CELLS;
  for port : ingress_t do
    holding[port] := false;
    assembler_idle(port);
    undefine pending[port];
    pending[port].valid := false;
    undefine append[port];
    append[port].valid := false;
  end;
  for port : reader_t do
    reader_idle(port);
    undefine fifo[port];
    fifo[port].valid := false;
    enabled[port] := true;
  end;
end;

-- Link word of the assembler's current cell, last or not
procedure write_link(port : ingress_t; last : boolean; next : cell_t);
var word : link_t;
begin
  alias a : assembler[port] do
    assert !free_list[a.current] "link write to a free cell";
    assert same_tag(owner[a.current], a.tag) "link write to a cell of another frame";
    undefine word;
    word.last := last;
    if last then
      word.words := a.written - a.index * WORDS;
      word.bad := a.aborted;
    else
      word.next := next;
    end;
    -- PD writes the reader count with the head word, MD leaves it to the enqueue
    if a.index = 0 & a.outcome = PD then
      word.readers := a.readers;
    else
      word.readers := 0;
    end;
    word.tag := a.tag;
    link_ram[a.current] := word;
  end;
end;

-- Route a frame that is complete or aborted and decided
procedure finish_frame(port : ingress_t);
begin
  alias a : assembler[port] do
    if !holding[port] then
      assembler_idle(port);
    elsif a.outcome = PD & a.readers > 0 then
      a.state := ASM_LAST;
    elsif a.outcome = MD & !a.aborted then
      a.state := ASM_LAST;
    else
      a.state := ASM_FREE;
    end;
  end;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "init"
begin
  reset_all();
end;

-- ============================================================================
-- Assembler rules
-- ============================================================================

ruleset port : ingress_t do

  ruleset length : length_t do
    rule "frame starts"
      assembler[port].state = ASM_IDLE
    ==>
    begin
      alias a : assembler[port] do
        a.tag := port;
        a.length := length;
        a.written := 0;
        a.outcome := UNDECIDED;
        a.readers := 0;
        a.enqueue := false;
        a.aborted := false;
        a.busy := false;
        a.state := ASM_FIRST;
      end;
    end;
  end;

  -- First cell, taken also from the reserve. One link request register
  -- serves the port, so cell requests wait while the append's link is out.
  ruleset cell : cell_t do
    rule "first cell granted"
      assembler[port].state = ASM_FIRST & free_list[cell] & !append[port].valid
    ==>
    begin
      alias a : assembler[port] do
        assert !holding[port] "first cell while the frame holds cells";
        take_cell(cell, a.tag);
        holding[port] := true;
        a.head := cell;
        a.current := cell;
        a.index := 0;
        a.busy := true;
        a.state := ASM_WRITE;
      end;
    end;
  end;

  rule "first cell refused"
    assembler[port].state = ASM_FIRST & free_cells = 0 & !append[port].valid
  ==>
  begin
    alias a : assembler[port] do
      a.aborted := true;
      a.state := ASM_DECIDE;
    end;
  end;

  rule "word stored"
    assembler[port].state = ASM_WRITE & !assembler[port].aborted
  ==>
  begin
    alias a : assembler[port] do
      assert same_tag(owner[a.current], a.tag) "word written to a cell of another frame";
      data_ram[a.current][a.written - a.index * WORDS].tag := a.tag;
      data_ram[a.current][a.written - a.index * WORDS].index := a.written;
      a.written := a.written + 1;
      if a.written = a.length then
        a.state := ASM_DECIDE;
      elsif a.written = (a.index + 1) * WORDS then
        a.state := ASM_NEXT;
      end;
    end;
  end;

  -- Next cell: PD while any cell is free, MD only above the reserve
  ruleset cell : cell_t do
    rule "next cell granted"
      assembler[port].state = ASM_NEXT
      & !assembler[port].aborted
      & assembler[port].outcome != UNDECIDED
      & free_list[cell]
      & (assembler[port].outcome != MD | free_cells > RESERVE)
    ==>
    begin
      alias a : assembler[port] do
        take_cell(cell, a.tag);
        a.pending := cell;
        a.state := ASM_LINK;
      end;
    end;
  end;

  rule "next cell refused"
    assembler[port].state = ASM_NEXT
    & !assembler[port].aborted
    & (assembler[port].outcome = UNDECIDED
       | free_cells = 0
       | (assembler[port].outcome = MD & free_cells <= RESERVE))
  ==>
  begin
    alias a : assembler[port] do
      a.aborted := true;
      if a.outcome = UNDECIDED then
        a.state := ASM_DECIDE;
      else
        finish_frame(port);
      end;
    end;
  end;

  -- Words of the new cell are counted only after this link write
  rule "link word accepted"
    assembler[port].state = ASM_LINK & !append[port].valid
  ==>
  begin
    alias a : assembler[port] do
      write_link(port, false, a.pending);
      a.current := a.pending;
      undefine a.pending;
      a.index := a.index + 1;
      a.state := ASM_WRITE;
    end;
  end;

  -- A decision that aborts takes effect between words, never with a link write pending
  rule "abort takes effect"
    (assembler[port].state = ASM_WRITE | assembler[port].state = ASM_NEXT)
    & assembler[port].aborted
    & assembler[port].outcome != UNDECIDED
  ==>
  begin
    finish_frame(port);
  end;

  rule "frame ends bad"
    assembler[port].state = ASM_DECIDE
    & !assembler[port].aborted
    & holding[port]
  ==>
  begin
    assembler[port].aborted := true;
  end;

  rule "frame complete"
    assembler[port].state = ASM_DECIDE & assembler[port].outcome != UNDECIDED
  ==>
  begin
    finish_frame(port);
  end;

  -- The enqueue comes a few cycles after the decision, long before the
  -- frame's last link word
  rule "last link word accepted"
    assembler[port].state = ASM_LAST & !assembler[port].enqueue & !append[port].valid
  ==>
  begin
    alias a : assembler[port] do
      write_link(port, true, a.current);
      holding[port] := false;
      a.busy := false;
      if a.outcome = MD then
        a.state := ASM_ENQUEUE;
      else
        assembler_idle(port);
      end;
    end;
  end;

  -- The next frame can start before the queue manager frees this chain, so
  -- the hold bit is cleared here and not by the free grant. Cleared at the
  -- grant, it would refuse a PD frame that took its first cell meanwhile.
  rule "unqueued chain closed"
    assembler[port].state = ASM_FREE
  ==>
  begin
    alias a : assembler[port] do
      close_chain(port, a.head, a.current);
      holding[port] := false;
      assembler_idle(port);
    end;
  end;

  rule "append link word accepted"
    append[port].valid
  ==>
  var word : link_t;
  begin
    alias j : append[port] do
      assert pending[port].valid & in_pending[j.cell] & in_pending[j.next]
             "append link write outside the held chain";
      assert !free_list[j.cell] "append link write to a free cell";
      undefine word;
      word.next := j.next;
      word.last := false;
      word.bad := false;
      word.readers := 0;
      word.tag := port;
      link_ram[j.cell] := word;
      undefine j;
      j.valid := false;
    end;
  end;

  -- The held chain is offered only once the append's link word is written
  rule "pending free granted"
    pending[port].valid & !append[port].valid
  ==>
  var cell : cell_t;
  var done : boolean;
  begin
    alias f : pending[port] do
      cell := f.head;
      done := false;
      while !done do
        assert in_pending[cell] "pending free of a cell outside the register";
        in_pending[cell] := false;
        done := cell = f.tail;
        if !done then
          assert !isundefined(link_ram[cell].next) "walk reads an unwritten link word";
          cell := link_ram[cell].next;
        end;
      end;
      assert forall other : cell_t do
               !(in_pending[other] & same_tag(owner[other], port))
             end "cell of an appended chain left out of the walk";
      free_chain(f.head, f.tail, port);
      undefine f;
      f.valid := false;
    end;
  end;

  -- ==========================================================================
  -- Decision and admission
  -- ==========================================================================

  rule "decision miss"
    assembler[port].state != ASM_IDLE & assembler[port].outcome = UNDECIDED
  ==>
  begin
    assembler[port].outcome := MISS;
    assembler[port].aborted := true;
  end;

  ruleset mask : 0..MASKS-1 do

    -- A disabled port refuses the copy at the check, as a full FIFO does
    rule "decision PD"
      assembler[port].state != ASM_IDLE
      & assembler[port].outcome = UNDECIDED
    ==>
    var readers : readers_t;
    begin
      alias a : assembler[port] do
        readers := 0;
        -- A frame without a cell must not enqueue the stale wr_head
        if holding[port] then
          assert same_tag(owner[a.head], a.tag) "PD enqueue of a cell that the frame does not own";
          a.copies := 0;
          for egress : reader_t do
            if accepted(mask, egress, port) then
              a.copies := a.copies + port_bit(egress);
              readers := readers + 1;
            end;
          end;
          a.enqueue := readers > 0;
        end;
        a.outcome := PD;
        a.readers := readers;
        if readers = 0 then
          a.aborted := true;
        end;
      end;
    end;

    rule "decision MD"
      assembler[port].state != ASM_IDLE
      & assembler[port].outcome = UNDECIDED
    ==>
    begin
      alias a : assembler[port] do
        a.outcome := MD;
        if free_cells <= RESERVE then
          a.aborted := true;
        else
          a.mask := mask;
        end;
      end;
    end;

  end;

  -- The enable may change between the check and the FIFO write
  rule "PD enqueue"
    assembler[port].state != ASM_IDLE & assembler[port].enqueue
  ==>
  begin
    alias a : assembler[port] do
      for egress : reader_t do
        if mask_bit(a.copies, egress) then
          assert !fifo[egress].valid "PD enqueue to a full FIFO";
          fifo[egress].valid := true;
          fifo[egress].head := a.head;
          fifo[egress].tag := a.tag;
          fifo[egress].length := a.length;
        end;
      end;
      undefine a.copies;
      a.enqueue := false;
    end;
  end;

  rule "MD enqueue granted"
    assembler[port].state = ASM_ENQUEUE
  ==>
  var readers : readers_t;
  begin
    alias a : assembler[port] do
      readers := 0;
      for egress : reader_t do
        if accepted(a.mask, egress, port) then
          readers := readers + 1;
        end;
      end;
      -- A refused MD frame goes back to its assembler, last link written
      if readers = 0 then
        a.state := ASM_FREE;
      else
        -- Head link word gets the count before any descriptor is seen
        assert same_tag(owner[a.head], a.tag) "MD head write to a cell of another frame";
        link_ram[a.head].readers := readers;
        for egress : reader_t do
          if accepted(a.mask, egress, port) then
            fifo[egress].valid := true;
            fifo[egress].head := a.head;
            fifo[egress].tag := a.tag;
            fifo[egress].length := a.length;
          end;
        end;
        assembler_idle(port);
      end;
    end;
  end;

end;

-- ============================================================================
-- Reader rules
-- ============================================================================

ruleset port : reader_t do

  rule "reader starts"
    reader[port].state = RD_IDLE & fifo[port].valid
  ==>
  var descriptor : descriptor_t;
  begin
    descriptor := fifo[port];
    undefine fifo[port];
    fifo[port].valid := false;
    alias r : reader[port] do
      assert !free_list[descriptor.head] "descriptor names a free cell";
      r.head := descriptor.head;
      r.tag := descriptor.tag;
      r.length := descriptor.length;
    end;
    reader_start(port);
  end;

  -- A held copy is sent again, or discarded if the port is now disabled
  rule "held copy restarts"
    reader[port].state = RD_RESEND
  ==>
  begin
    assert !free_list[reader[port].head] "held copy names a free cell";
    assert same_tag(owner[reader[port].head], reader[port].tag) "held copy names a cell of another frame";
    reader_start(port);
  end;

  -- An RMII reset before the preamble holds the copy, count and all, for a
  -- new start. Only a copy on an enabled port is a send, because a port is
  -- enabled again only when it holds no copy. A catch after a disable ends
  -- in the state of a catch just before it.
  rule "start caught by an RMII reset"
    reader[port].state = RD_RUN & enabled[port]
  ==>
  begin
    alias r : reader[port] do
      undefine r.current;
      undefine r.index;
      undefine r.sent;
      undefine r.link_known;
      undefine r.link;
      r.state := RD_RESEND;
    end;
  end;

  -- Read while write: words below wr_bytes of the writer, if it still writes this frame
  rule "word read"
    reader[port].state = RD_RUN
    & reader[port].sent < (reader[port].index + 1) * WORDS
    & (  (assembler[reader[port].tag].busy
          & assembler[reader[port].tag].head = reader[port].head)
       ? assembler[reader[port].tag].written > reader[port].sent
       : (reader[port].link_known
          & (!reader[port].link.last
             | reader[port].sent < reader[port].index * WORDS + reader[port].link.words)))
  ==>
  begin
    alias r : reader[port] do
      alias word : data_ram[r.current][r.sent - r.index * WORDS] do
        assert !free_list[r.current] "reader reads a free cell";
        assert same_tag(owner[r.current], r.tag) "reader reads a cell of another frame";
        assert !isundefined(word.index) "reader reads a word not yet written";
        assert same_tag(word.tag, r.tag) "reader reads a stale word";
        assert word.index = r.sent "frame words out of order";
      end;
      r.sent := r.sent + 1;
    end;
  end;

  -- Link word of a cell once a word of the following cell is stored, or after the frame
  rule "link word read"
    reader[port].state = RD_RUN
    & !reader[port].link_known
    & (  (assembler[reader[port].tag].busy
          & assembler[reader[port].tag].head = reader[port].head)
       ? assembler[reader[port].tag].written > (reader[port].index + 1) * WORDS
       : true)
  ==>
  begin
    alias r : reader[port] do
      assert !free_list[r.current] "link read of a free cell";
      assert !isundefined(link_ram[r.current].last) "link read of an unwritten word";
      assert same_tag(link_ram[r.current].tag, r.tag) "link read of a stale word";
      r.link := link_ram[r.current];
      undefine r.link.readers;
      undefine r.link.tag;
      r.link_known := true;
    end;
  end;

  rule "next cell"
    reader[port].state = RD_RUN
    & reader[port].link_known
    & !reader[port].link.last
    & reader[port].sent = (reader[port].index + 1) * WORDS
  ==>
  begin
    alias r : reader[port] do
      r.current := r.link.next;
      r.index := r.index + 1;
      r.link_known := false;
      undefine r.link;
    end;
  end;

  -- Release: the last reader frees the chain
  rule "release granted"
    reader[port].state = RD_RUN
    & reader[port].link_known
    & reader[port].link.last
    & reader[port].sent = reader[port].index * WORDS + reader[port].link.words
  ==>
  begin
    alias r : reader[port] do
      assert r.link.bad | r.sent = r.length "good frame sent short";
      assert !free_list[r.head] "release of a free head";
      assert !isundefined(link_ram[r.head].readers) "release of a head without count";
      assert link_ram[r.head].readers > 0 "release below zero readers";
      link_ram[r.head].readers := link_ram[r.head].readers - 1;
      if link_ram[r.head].readers = 0 then
        free_chain(r.head, r.current, r.tag);
      end;
      reader_idle(port);
    end;
  end;

end;

-- ============================================================================
-- Port enable
-- ============================================================================

ruleset port : 0..TOGGLED-1 do

  rule "port disabled"
    enabled[port]
  ==>
  begin
    enabled[port] := false;
  end;

  -- Enabled again only once the port holds no copy. Every path then leaves a
  -- disabled port's copies to its discard, which the drain property needs.
  rule "port enabled"
    !enabled[port]
    & reader[port].state = RD_IDLE
    & !fifo[port].valid
  ==>
  begin
    enabled[port] := true;
  end;

end;

-- ============================================================================
-- Properties
-- ============================================================================

function quiet() : boolean;
begin
  return (forall port : ingress_t do
            assembler[port].state = ASM_IDLE & !pending[port].valid & !append[port].valid
          end)
       & (forall port : reader_t do
            reader[port].state = RD_IDLE & !fifo[port].valid
          end);
end;

function sum_free() : count_t;
var total : count_t;
begin
  total := 0;
  for cell : cell_t do
    if free_list[cell] then
      total := total + 1;
    end;
  end;
  return total;
end;

invariant "free count matches free list"
  free_cells = (sum_free());

-- A cell is free, or owned by exactly the frame that holds or reads it
invariant "owned cells are not free"
  forall cell : cell_t do
    free_list[cell] = isundefined(owner[cell])
  end;

invariant "every owned cell belongs to a live frame"
  forall cell : cell_t do
    !free_list[cell] ->
      (exists port : ingress_t do
         (assembler[port].state != ASM_IDLE & same_tag(assembler[port].tag, owner[cell]))
         | (pending[port].valid & same_tag(port, owner[cell]))
       end)
      | (exists port : reader_t do
           (reader[port].state != RD_IDLE & same_tag(reader[port].tag, owner[cell]))
           | (fifo[port].valid & same_tag(fifo[port].tag, owner[cell]))
         end)
  end;

-- A chain is never lost or freed twice through the pending register
invariant "pending cells are held by their register"
  forall cell : cell_t do
    in_pending[cell] -> (!free_list[cell] & pending[owner[cell]].valid)
  end;

invariant "pending cells are the held chains"
  forall cell : cell_t do
    in_pending[cell] = (exists port : ingress_t do on_held(port, cell) end)
  end;

invariant "held chain reaches its tail through written links"
  forall port : ingress_t do
    pending[port].valid -> held_linked(port)
  end;

invariant "append joins the held chain to a closed chain"
  forall port : ingress_t do
    append[port].valid
    -> (pending[port].valid
        & on_held(port, append[port].cell)
        & on_held(port, append[port].next)
        & append[port].cell != pending[port].tail)
  end;

-- The close's append needs only the port's link request register, which is
-- always free by then
invariant "an unqueued close never waits"
  forall port : ingress_t do
    assembler[port].state = ASM_FREE -> !append[port].valid
  end;

invariant "all cells free when traffic stops"
  quiet() -> free_cells = CELLS;

liveness "traffic drains"
  quiet() & free_cells = CELLS;
