-- =============================================================================
-- prefetch.m    Prefetcher pipeline and its tables, cycle by cycle
-- =============================================================================

const
  RING_SIZE     : 4;
  WINDOW        : 2;
  READ_MAX      : 2;
  READS         : 2;
  CHAIN_MAX     : 3;
  TABLE_SIZE    : 2;
  ENTRIES       : 6;
  BATCH_COUNT   : 2;
  BACKOFF       : 2;
  DISABLES      : 1;

  -- Doorbells of the old ring may land during a drain or after the stop
  LATE_DOORBELL : false;

  -- Wake bit as eligibility. A take that reaches the published offset clears it, and the clear
  -- wins over a doorbell stored in the same cycle
  FAULT         : false;

  -- The flag check takes a beat in the cycle in which the beat ahead writes the context row, so
  -- it sees the row from before that write
  EARLY_CHECK   : false;

  -- A read waits for room for all of it, even in a window that holds no whole packet
  WHOLE_READS   : false;

type
  offset_t    : 0..RING_SIZE-1;
  index_t     : 0..2*RING_SIZE-1;
  span_t      : 0..RING_SIZE;
  seq_t       : 0..ENTRIES-1;
  count_t     : 0..ENTRIES;
  frag_t      : 0..CHAIN_MAX-1;
  table_t     : 0..TABLE_SIZE-1;
  beat_t      : 0..READ_MAX-1;
  reads_t     : 0..READS;
  owner_t     : enum { DRIVER, DEVICE, RETURNED };
  kind_t      : enum { RING_ENTRY, INDIRECT_ENTRY, TABLE_ENTRY };
  read_kind_t : enum { RING_READ, TABLE_READ };
  request_t   : enum { NO_REQUEST, ENABLE_REQUEST, DISABLE_REQUEST };
  phase_t     : enum { QUEUE_STOPPED, QUEUE_RUNNING, QUEUE_DISABLING };

  data_t : record
    seq  : seq_t;
    frag : frag_t;
    last : boolean;
  end;

  descriptor_t : record
    avail     : boolean;
    used      : boolean;
    next      : boolean;
    write     : boolean;
    indirect  : boolean;
    table_len : 1..TABLE_SIZE;
    id        : seq_t;
    data      : data_t;
  end;

  window_entry_t : record
    kind   : kind_t;
    last   : boolean;
    id     : seq_t;
    buffer : offset_t;
  end;

  -- Prefetcher group of the context row
  context_t : record
    fetch      : index_t;
    chain      : boolean;
    table_left : 0..TABLE_SIZE;
    table_next : table_t;
    table_id   : seq_t;
  end;

  -- Host address and length, and the record that the response pipeline keeps
  read_t : record
    kind         : read_kind_t;
    start        : index_t;
    count        : 1..READ_MAX;
    to_published : boolean;
  end;

  book_t : record
    head    : boolean;
    entries : 1..CHAIN_MAX;
    seq     : seq_t;
    table   : boolean;
  end;

var
  -- ===========================================================================
  -- Host memory
  -- ===========================================================================

  ring        : array [offset_t] of descriptor_t;
  table       : array [table_t] of descriptor_t;
  owner       : array [offset_t] of owner_t;
  table_owner : owner_t;

  -- ===========================================================================
  -- Driver
  -- ===========================================================================

  driver : record
    phase      : phase_t;
    next       : index_t;
    reclaim    : index_t;
    free       : span_t;
    written    : count_t;
    packets    : count_t;
    disables   : 0..DISABLES;
    ended      : boolean;
    filling    : boolean;
    length     : 1..CHAIN_MAX;
    indirect   : boolean;
    unrung     : boolean;
    spare      : boolean;
    table_busy : boolean;
  end;

  book : array [offset_t] of book_t;

  -- Doorbell on its way to db_data, and the driver's write on its way through the crossing
  doorbell : record
    valid : boolean;
    index : index_t;
  end;
  request : request_t;

  -- ===========================================================================
  -- Doorbell intake
  -- ===========================================================================

  doorbell_reg : record
    valid : boolean;
    index : index_t;
  end;
  published : index_t;
  wake      : boolean;

  -- ===========================================================================
  -- Configuration group of the context row
  -- ===========================================================================

  enable  : boolean;
  stopped : boolean;

  -- ===========================================================================
  -- Prefetcher
  -- ===========================================================================

  context  : context_t;
  backoff  : 0..BACKOFF;

  -- Issue position, entries reserved by the reads in flight, and the discard and back-off
  -- that wait for those reads to return
  issue    : index_t;
  reserved : 0..WINDOW;
  discard  : boolean;
  held     : boolean;

  -- Reads in flight, oldest first
  reads      : array [0..READS-1] of read_t;
  read_count : reads_t;

  -- Host side, returning the reads in request order
  host : record
    read : reads_t;
    sent : beat_t;
  end;

  -- Input register
  input : record
    valid : boolean;
    kind  : read_kind_t;
    beat  : beat_t;
    last  : boolean;
    d     : descriptor_t;
  end;

  -- Flag check and position update, written to the window and the context row next cycle
  checked : record
    valid : boolean;
    kind  : read_kind_t;
    last  : boolean;
    take  : boolean;
    entry : window_entry_t;
    state : context_t;
  end;

  -- ===========================================================================
  -- Window store
  -- ===========================================================================

  window       : array [0..WINDOW-1] of window_entry_t;
  window_count : 0..WINDOW;

  -- ===========================================================================
  -- Fragment scheduler and used writer
  -- ===========================================================================

  popped : record
    valid : boolean;
    entry : window_entry_t;
  end;

  sched : record
    open    : boolean;
    entries : 0..CHAIN_MAX;
    id      : seq_t;
  end;

  batch : record
    index   : index_t;
    packets : 0..BATCH_COUNT;
    entries : span_t;
    id      : seq_t;
  end;

  used_write : record
    valid   : boolean;
    index   : index_t;
    id      : seq_t;
    entries : span_t;
  end;

  stream : record
    seq  : count_t;
    frag : frag_t;
  end;

-- =============================================================================
-- Positions
-- =============================================================================

function offset(index : index_t) : offset_t;
begin
  return index % RING_SIZE;
end;

-- The wrap counter starts at 1
function wrap(index : index_t) : boolean;
begin
  return index < RING_SIZE;
end;

function advance(index : index_t; count : span_t) : index_t;
begin
  return (index + count) % (2 * RING_SIZE);
end;

function distance(from : index_t; upto : index_t) : 0..2*RING_SIZE-1;
begin
  return (upto + 2 * RING_SIZE - from) % (2 * RING_SIZE);
end;

function min2(a : span_t; b : span_t) : span_t;
begin
  if a < b then return a; else return b; endif;
end;

function available(d : descriptor_t; index : index_t) : boolean;
begin
  return d.avail = wrap(index) & d.used != wrap(index);
end;

-- =============================================================================
-- Decisions taken from the registers at the start of a cycle
-- =============================================================================

function ring_read_size() : span_t;
begin
  return min2(min2(distance(issue, published), RING_SIZE - offset(issue)), READ_MAX);
end;

-- A packet-end bit is set in the window
function window_complete() : boolean;
begin
  for k : 0..WINDOW-1 do
    if k < window_count then
      if window[k].last then return true; endif;
    endif;
  endfor;
  return false;
end;

-- Room for the whole read, or for what fits while the window holds no whole packet
function has_room(size : span_t) : boolean;
var room : 0..WINDOW;
begin
  room := WINDOW - window_count - reserved;
  return room >= size | (!WHOLE_READS & !window_complete() & room > 0);
end;

-- A draining queue goes on fetching only for the open packet's unfinished chain or table
function may_fetch() : boolean;
begin
  return !stopped &
         (enable | (sched.open & (context.chain | context.table_left > 0)));
end;

function eligible() : boolean;
begin
  if read_count = READS | discard | held | backoff > 0 | !may_fetch() then
    return false;
  endif;
  if context.table_left > 0 then
    return read_count = 0 & window_count < WINDOW;
  endif;
  if FAULT then
    return wake & issue != published & has_room(ring_read_size());
  endif;
  return issue != published & has_room(ring_read_size());
end;

function read_size() : span_t;
begin
  if context.table_left > 0 then
    return min2(min2(context.table_left, WINDOW - window_count), READ_MAX);
  endif;
  return min2(ring_read_size(), WINDOW - window_count - reserved);
end;

function prefetch_busy() : boolean;
begin
  return read_count > 0 | (sched.open & (context.chain | context.table_left > 0));
end;

-- Nothing more available and no open packet
function queue_idle() : boolean;
begin
  return window_count = 0 & read_count = 0 & context.table_left = 0 &
         context.fetch = published & !sched.open & !popped.valid;
end;

function stop_ready() : boolean;
begin
  return !enable & !stopped & !prefetch_busy() &
         !sched.open & !popped.valid &
         batch.packets = 0 & !used_write.valid;
end;

-- A packet is opened only on a packet-end bit or a full window, and no new packet starts on a
-- draining queue
function may_pop() : boolean;
var closing : boolean;
    completing : 0..1;
    open : boolean;
begin
  closing := popped.valid & popped.entry.last;
  completing := (closing ? 1 : 0);
  open := (popped.valid ? !popped.entry.last : sched.open);
  return !stopped & window_count > 0 &
         batch.packets + completing < BATCH_COUNT &
         (enable | (sched.open & !closing)) &
         (open | window_complete() | window_count = WINDOW);
end;

-- The beat ahead has written the context row
function check_moves() : boolean;
begin
  return input.valid & (!checked.valid | EARLY_CHECK);
end;

-- =============================================================================
-- Start: the queue is stopped
-- =============================================================================

startstate "reset"
begin
  for p : offset_t do
    ring[p].avail := false;
    ring[p].used  := false;
    owner[p] := DRIVER;
    undefine book[p];
  endfor;
  undefine table;
  table_owner := DRIVER;

  undefine driver;
  driver.phase      := QUEUE_STOPPED;
  driver.next       := 0;
  driver.reclaim    := 0;
  driver.free       := RING_SIZE;
  driver.written    := 0;
  driver.packets    := 0;
  driver.disables   := DISABLES;
  driver.ended      := false;
  driver.filling    := false;
  driver.indirect   := false;
  driver.unrung     := false;
  driver.spare      := true;
  driver.table_busy := false;

  undefine doorbell;
  doorbell.valid := false;
  request := NO_REQUEST;

  undefine doorbell_reg;
  doorbell_reg.valid := false;
  published := 0;
  wake      := false;

  enable  := false;
  stopped := true;

  undefine context;
  context.fetch      := 0;
  context.chain      := false;
  context.table_left := 0;
  backoff   := 0;
  issue     := 0;
  reserved  := 0;
  discard   := false;
  held      := false;

  undefine reads;
  read_count := 0;
  host.read := 0;
  host.sent := 0;
  undefine input;
  input.valid := false;
  undefine checked;
  checked.valid := false;

  undefine window;
  window_count := 0;

  undefine popped;
  popped.valid := false;
  undefine sched;
  sched.open := false;

  undefine batch;
  batch.index   := 0;
  batch.packets := 0;
  batch.entries := 0;
  undefine used_write;
  used_write.valid := false;

  stream.seq  := 0;
  stream.frag := 0;
end;

-- =============================================================================
-- Driver
-- =============================================================================

function driver_may_publish() : boolean;
begin
  return driver.phase != QUEUE_DISABLING & !driver.ended;
end;

procedure write_entry(index : index_t; next : boolean; indirect : boolean; table_len : 1..TABLE_SIZE;
                      id : seq_t; frag : frag_t; last : boolean);
begin
  assert owner[offset(index)] = DRIVER "driver reuses an entry before it is used";
  ring[offset(index)].next      := next;
  ring[offset(index)].write     := false;
  ring[offset(index)].indirect  := indirect;
  ring[offset(index)].table_len := table_len;
  ring[offset(index)].id        := id;
  ring[offset(index)].data.seq  := driver.packets;
  ring[offset(index)].data.frag := frag;
  ring[offset(index)].data.last := last;
end;

-- Head flags last: the whole packet becomes available in one write
procedure publish(length : 1..CHAIN_MAX; indirect : boolean);
var index : index_t;
begin
  ring[offset(driver.next)].avail := wrap(driver.next);
  ring[offset(driver.next)].used  := !wrap(driver.next);

  for k : 0..CHAIN_MAX-1 do
    if k < length then
      index := advance(driver.next, k);
      owner[offset(index)] := DEVICE;
    endif;
  endfor;
  if indirect then
    table_owner := DEVICE;
    driver.table_busy := true;
  endif;

  book[offset(driver.next)].head    := true;
  book[offset(driver.next)].entries := length;
  book[offset(driver.next)].seq     := driver.packets;
  book[offset(driver.next)].table   := indirect;

  driver.next    := advance(driver.next, length);
  driver.free    := driver.free - length;
  driver.written := driver.written + length;
  driver.packets := driver.packets + 1;
  driver.unrung  := true;
end;

rule "driver writes a single descriptor"
  !driver.filling & driver_may_publish() & driver.free >= 1 & driver.written + 1 <= ENTRIES
==>
begin
  write_entry(driver.next, false, false, 1, driver.packets, 0, true);
  publish(1, false);
end;

-- Every entry but the head, then the head's body without its flags
ruleset length : 2..CHAIN_MAX do
  rule "driver writes the body of a chain"
    !driver.filling & driver_may_publish() & driver.free >= length & driver.written + length <= ENTRIES
  ==>
  var index : index_t;
      junk : seq_t;
  begin
    junk := (driver.packets + 1) % ENTRIES;
    for k : 1..CHAIN_MAX-1 do
      if k < length then
        index := advance(driver.next, k);
        write_entry(index, k < length - 1, false, 1, (k = length - 1 ? driver.packets : junk), k, k = length - 1);
        ring[offset(index)].avail := wrap(index);
        ring[offset(index)].used  := !wrap(index);
      endif;
    endfor;
    write_entry(driver.next, true, false, 1, junk, 0, false);
    driver.filling  := true;
    driver.length   := length;
    driver.indirect := false;
  end;
end;

ruleset table_len : 1..TABLE_SIZE do
  rule "driver writes an indirect table"
    !driver.filling & driver_may_publish() & !driver.table_busy & driver.free >= 1 & driver.written + 1 <= ENTRIES
  ==>
  begin
    assert table_owner = DRIVER "driver reuses the table before it is used";
    undefine table;
    for k : table_t do
      if k < table_len then
        -- Reserved fields carry junk: NEXT set, a foreign ID
        table[k].next      := true;
        table[k].write     := false;
        table[k].id        := (driver.packets + 1) % ENTRIES;
        table[k].data.seq  := driver.packets;
        table[k].data.frag := k;
        table[k].data.last := (k = table_len - 1);
      endif;
    endfor;
    write_entry(driver.next, false, true, table_len, driver.packets, 0, false);
    driver.filling  := true;
    driver.length   := 1;
    driver.indirect := true;
  end;
end;

rule "driver writes the head's flags"
  driver.filling
==>
begin
  cover "one doorbell for two packets" driver.unrung;
  publish(driver.length, driver.indirect);
  driver.filling := false;
  undefine driver.length;
  driver.indirect := false;
end;

rule "driver has nothing more to send"
  !driver.filling & !driver.ended & !driver.unrung & driver.written < ENTRIES
==>
begin
  driver.ended := true;
end;

function driver_may_ring() : boolean;
begin
  return !doorbell.valid & (LATE_DOORBELL | driver.phase != QUEUE_DISABLING);
end;

rule "driver rings"
  driver.unrung & driver_may_ring()
==>
begin
  doorbell.valid := true;
  doorbell.index := driver.next;
  driver.unrung  := false;
end;

rule "driver rings a stale doorbell"
  !driver.unrung & driver.spare & driver_may_ring()
==>
begin
  doorbell.valid := true;
  doorbell.index := driver.next;
  driver.spare   := false;
end;

rule "driver enables the queue"
  driver.phase = QUEUE_STOPPED & request = NO_REQUEST
==>
begin
  request := ENABLE_REQUEST;
  driver.phase := QUEUE_RUNNING;
end;

-- Without late doorbells, every doorbell rung before the disable reaches the block first
rule "driver disables the queue"
  driver.phase = QUEUE_RUNNING & request = NO_REQUEST & driver.disables > 0 & !driver.filling &
  (LATE_DOORBELL | !doorbell.valid)
==>
begin
  request := DISABLE_REQUEST;
  driver.phase := QUEUE_DISABLING;
  driver.disables := driver.disables - 1;
end;

-- Entries not returned are dropped, and the ring is cleared for the next enable
rule "driver sees the queue stopped"
  driver.phase = QUEUE_DISABLING & request = NO_REQUEST & stopped
==>
begin
  for p : offset_t do
    owner[p] := DRIVER;
    undefine ring[p];
    ring[p].avail := false;
    ring[p].used  := false;
    undefine book[p];
  endfor;
  table_owner := DRIVER;
  undefine table;
  driver.table_busy := false;
  driver.next    := 0;
  driver.reclaim := 0;
  driver.free    := RING_SIZE;
  driver.phase   := QUEUE_STOPPED;
  driver.unrung  := false;
  stream.seq     := driver.packets;
  stream.frag    := 0;
end;

rule "driver reads a used element"
  ring[offset(driver.reclaim)].avail = wrap(driver.reclaim) &
  ring[offset(driver.reclaim)].used = wrap(driver.reclaim) &
  driver.free < RING_SIZE
==>
var id : seq_t;
    found : boolean;
    head : offset_t;
    index : index_t;
begin
  id := ring[offset(driver.reclaim)].id;
  found := false;
  while !found do
    head := offset(driver.reclaim);
    if isundefined(book[head].head) then
      error "used element with an ID that is not outstanding";
    endif;
    for k : 0..CHAIN_MAX-1 do
      if k < book[head].entries then
        index := advance(driver.reclaim, k);
        assert owner[offset(index)] = RETURNED "driver frees an entry the device still holds";
        owner[offset(index)] := DRIVER;
        undefine ring[offset(index)].next;
        undefine ring[offset(index)].write;
        undefine ring[offset(index)].indirect;
        undefine ring[offset(index)].table_len;
        undefine ring[offset(index)].id;
        undefine ring[offset(index)].data;
      endif;
    endfor;
    if book[head].table then
      table_owner := DRIVER;
      driver.table_busy := false;
      undefine table;
    endif;
    found := (book[head].seq = id);
    driver.free    := driver.free + book[head].entries;
    driver.reclaim := advance(driver.reclaim, book[head].entries);
    undefine book[head];
  endwhile;
end;

-- =============================================================================
-- One clock of the device
-- =============================================================================

-- Inputs: a doorbell reaches db_data, the host returns a descriptor beat, the scheduler pops,
-- a used write completes, a configuration write leaves the crossing
ruleset deliver : boolean; beat : boolean; pop : boolean; land : boolean; apply : boolean do
  rule "clock"
    (!deliver | doorbell.valid) &
    (!beat | (host.read < read_count & (!input.valid | check_moves()))) &
    (!pop | may_pop()) &
    (!land | used_write.valid) &
    (!apply | request != NO_REQUEST)
  ==>
  var take       : boolean;
      size       : span_t;
      store      : boolean;
      stop       : boolean;
      close      : boolean;
      reaches    : boolean;
      moves      : boolean;
      row        : context_t;
      index      : index_t;
      state      : context_t;
      e          : window_entry_t;
      v          : data_t;
      d          : descriptor_t;
      r          : read_t;
  begin
    -- -------------------------------------------------------------------------
    -- Decisions on the registered state
    -- -------------------------------------------------------------------------

    take  := eligible();
    size  := (take ? read_size() : 0);
    store := doorbell_reg.valid;
    stop  := stop_ready();
    -- The time-out is left out: it can only end a batch earlier than an idle queue does
    close := batch.packets > 0 & !used_write.valid &
             (batch.packets = BATCH_COUNT | !enable | queue_idle());
    reaches := take & context.table_left = 0 & size = distance(issue, published);
    moves := check_moves();
    row   := context;

    cover "take in the cycle of a doorbell store" take & store;
    cover "take while draining" take & !enable;
    cover "doorbells in consecutive cycles" deliver & doorbell_reg.valid;
    cover "disable with a read in flight" apply & request = DISABLE_REQUEST & read_count > 0;
    cover "second read in flight" take & read_count = 1;
    cover "disable inside a chain longer than the window" apply & request = DISABLE_REQUEST & sched.open & context.chain;
    cover "stop discards window entries" stop & window_count > 0;
    cover "enable with entries published while stopped" apply & request = ENABLE_REQUEST & published != context.fetch;
    cover "take reads less than is published" take & context.table_left = 0 & size < distance(issue, published);
    cover "flag check waits for the row" input.valid & !moves;
    cover "read of what fits in a window with no whole packet" take & context.table_left = 0 & size < ring_read_size();

    -- -------------------------------------------------------------------------
    -- Used writer
    -- -------------------------------------------------------------------------

    if land then
      for k : 0..RING_SIZE-1 do
        if k < used_write.entries then
          index := advance(used_write.index, k);
          assert owner[offset(index)] = DEVICE "used element covers an entry the device does not hold";
          owner[offset(index)] := RETURNED;
        endif;
      endfor;
      cover "used element in the second wrap" !wrap(used_write.index);
      ring[offset(used_write.index)].avail := wrap(used_write.index);
      ring[offset(used_write.index)].used  := wrap(used_write.index);
      ring[offset(used_write.index)].id    := used_write.id;
      undefine used_write;
      used_write.valid := false;
    endif;

    if close then
      cover "batch of two packets" batch.packets = 2;
      used_write.valid   := true;
      used_write.index   := batch.index;
      used_write.id      := batch.id;
      used_write.entries := batch.entries;
      batch.index   := advance(batch.index, batch.entries);
      batch.packets := 0;
      batch.entries := 0;
      undefine batch.id;
    endif;

    -- -------------------------------------------------------------------------
    -- Fragment scheduler: the entry popped last cycle, then this cycle's pop
    -- -------------------------------------------------------------------------

    if popped.valid then
      e := popped.entry;
      switch e.kind
      case INDIRECT_ENTRY:
        assert !sched.open "indirect descriptor inside an open packet";
        sched.open    := true;
        sched.entries := 1;
        sched.id      := e.id;
      case RING_ENTRY, TABLE_ENTRY:
        if e.kind = RING_ENTRY then
          if !sched.open then
            sched.open    := true;
            sched.entries := 0;
          endif;
          sched.entries := sched.entries + 1;
          sched.id      := e.id;
          cover "chain longer than the window" sched.entries > WINDOW;
          assert owner[e.buffer] = DEVICE "device reads a buffer the driver has not made available";
          v := ring[e.buffer].data;
        else
          assert sched.open "table entry outside a packet";
          assert table_owner = DEVICE "device reads a buffer the driver has not made available";
          v := table[e.buffer].data;
        endif;

        assert v.seq = stream.seq "packet out of ring order or not the one written";
        assert v.frag = stream.frag & v.last = e.last "fragment out of order or packet cut";

        if e.last then
          stream.seq    := stream.seq + 1;
          stream.frag   := 0;
          batch.packets := batch.packets + 1;
          batch.entries := batch.entries + sched.entries;
          batch.id      := sched.id;
          undefine sched;
          sched.open := false;
        else
          stream.frag := stream.frag + 1;
        endif;
      endswitch;
    endif;

    undefine popped;
    popped.valid := false;
    if pop then
      popped.valid := true;
      popped.entry := window[0];
      for k : 0..WINDOW-2 do
        window[k] := window[k + 1];
      endfor;
      undefine window[WINDOW - 1];
      window_count := window_count - 1;
    endif;

    -- -------------------------------------------------------------------------
    -- Window and context row write
    -- -------------------------------------------------------------------------

    -- Each beat carries one descriptor and releases its reserved entry, written or dropped
    if checked.valid then
      reserved := reserved - 1;
      if checked.take then
        assert window_count < WINDOW "window overflow";
        window[window_count] := checked.entry;
        window_count := window_count + 1;
      endif;
      context := checked.state;
      if checked.last then
        cover "table read in pieces" checked.kind = TABLE_READ & checked.state.table_left > 0;
        if checked.kind = RING_READ & checked.take & checked.state.chain & reads[0].to_published then
          error "guest error against a correct driver: chain reaches the published offset";
        endif;
        for k : 0..READS-2 do
          reads[k] := reads[k + 1];
        endfor;
        undefine reads[READS - 1];
        read_count := read_count - 1;
        host.read  := host.read - 1;

        -- Issue restarts from the fetch position once the last read has returned
        if read_count = 0 then
          assert discard | issue = context.fetch "issue position apart from the fetch position";
          issue   := context.fetch;
          discard := false;
          if held then
            backoff := BACKOFF;
            held    := false;
          endif;
        endif;
      endif;
    endif;

    -- -------------------------------------------------------------------------
    -- Flag check and position update, from the row as the cycle began
    -- -------------------------------------------------------------------------

    undefine checked;
    checked.valid := false;
    if moves then
      d := input.d;
      state := row;
      checked.valid := true;
      checked.kind  := input.kind;
      checked.last  := input.last;
      checked.take  := false;

      -- A table read is alone in flight, so the row holds its table
      if discard then
        -- Dropped after an unavailable or indirect descriptor, in this read or an earlier one
        cover "later read discarded after an early end" input.beat = 0;
      elsif input.kind = TABLE_READ then
        -- Only WRITE is read inside a table
        if d.write then error "guest error against a correct driver: WRITE in a table"; endif;
        checked.take := true;
        checked.entry.kind   := TABLE_ENTRY;
        checked.entry.last   := (row.table_left = 1);
        checked.entry.id     := row.table_id;
        checked.entry.buffer := row.table_next;
        state.table_left := row.table_left - 1;
        if state.table_left > 0 then
          state.table_next := row.table_next + 1;
        else
          undefine state.table_next;
          undefine state.table_id;
        endif;
      elsif !available(d, row.fetch) then
        if row.chain then error "guest error against a correct driver: unavailable inside a chain"; endif;
        discard := true;
        held    := true;
      elsif d.write | (d.indirect & d.next) then
        error "guest error against a correct driver: WRITE or INDIRECT with NEXT";
      else
        cover "chain crosses the ring end between reads" row.chain & offset(row.fetch) = 0 & input.beat = 0;
        checked.take := true;
        checked.entry.id     := d.id;
        checked.entry.buffer := offset(row.fetch);
        state.fetch := advance(row.fetch, 1);
        if d.indirect then
          discard := true;
          checked.entry.kind := INDIRECT_ENTRY;
          checked.entry.last := false;
          state.chain      := false;
          state.table_left := d.table_len;
          state.table_next := 0;
          state.table_id   := d.id;
        else
          checked.entry.kind := RING_ENTRY;
          checked.entry.last := !d.next;
          state.chain := d.next;
        endif;
        cover "position update wraps the ring" offset(state.fetch) = 0;
      endif;
      checked.state := state;
    endif;

    -- -------------------------------------------------------------------------
    -- Input register, from the host
    -- -------------------------------------------------------------------------

    if moves then
      undefine input;
      input.valid := false;
    endif;
    if beat then
      r := reads[host.read];
      if r.kind = RING_READ then
        index := advance(r.start, host.sent);
        assert owner[offset(index)] = DEVICE & ring[offset(index)].avail = wrap(index)
          "device reads an entry the driver has not made available in this wrap";
        input.d := ring[offset(index)];
      else
        assert table_owner = DEVICE "device reads a table the driver has not made available";
        input.d := table[r.start + host.sent];
      endif;
      input.valid := true;
      input.kind  := r.kind;
      input.beat  := host.sent;
      input.last  := (host.sent + 1 = r.count);
      if host.sent + 1 = r.count then
        host.read := host.read + 1;
        host.sent := 0;
      else
        host.sent := host.sent + 1;
      endif;
    endif;

    -- -------------------------------------------------------------------------
    -- Take: context read through port B and the read address
    -- -------------------------------------------------------------------------

    if backoff > 0 then
      backoff := backoff - 1;
    endif;

    if take then
      if context.table_left > 0 then
        r.kind  := TABLE_READ;
        r.start := context.table_next;
        r.to_published := false;
      else
        r.kind  := RING_READ;
        r.start := issue;
        r.to_published := (size = distance(issue, published));
        issue   := advance(issue, size);
      endif;
      r.count := size;
      reads[read_count] := r;
      read_count := read_count + 1;
      reserved   := reserved + size;
      if !FAULT then
        wake := false;
      elsif reaches then
        wake := false;
      endif;
    endif;

    -- -------------------------------------------------------------------------
    -- Doorbell intake: store, then the input register
    -- -------------------------------------------------------------------------

    -- A doorbell stored in the cycle of a take wins over the clear
    if store & !(FAULT & reaches) then
      published := doorbell_reg.index;
      wake := true;
    elsif store then
      published := doorbell_reg.index;
    endif;

    undefine doorbell_reg;
    doorbell_reg.valid := false;
    if deliver then
      doorbell_reg.valid := true;
      doorbell_reg.index := doorbell.index;
      undefine doorbell;
      doorbell.valid := false;
    endif;

    -- -------------------------------------------------------------------------
    -- Queue stop: flush, positions back to 0 with wrap 1
    -- -------------------------------------------------------------------------

    if stop then
      stopped := true;
      undefine window;
      window_count := 0;
      undefine context;
      context.fetch      := 0;
      context.chain      := false;
      context.table_left := 0;
      backoff   := 0;
      issue     := 0;
      batch.index := 0;
      -- A doorbell stored in the stop cycle wins over the reset
      if !store then
        published := 0;
        wake := false;
      endif;
    endif;

    -- -------------------------------------------------------------------------
    -- Configuration write
    -- -------------------------------------------------------------------------

    if apply then
      if request = ENABLE_REQUEST then
        assert stopped "enable written while the queue drains";
        enable  := true;
        stopped := false;
      else
        enable := false;
      endif;
      request := NO_REQUEST;
    endif;
  end;
end;

-- =============================================================================
-- Properties
-- =============================================================================

invariant "stream never runs ahead of the driver"
  stream.seq <= driver.packets;

invariant "no descriptor beat for a stopped queue"
  stopped -> (read_count = 0 & !input.valid & !checked.valid);

invariant "reads in flight reserve no more than the window has free"
  window_count + reserved <= WINDOW;

-- Caught up: every entry that a doorbell published has been sent and returned, and no drain
-- is left open
liveness "every published entry is used"
  !driver.unrung & !doorbell.valid & !doorbell_reg.valid &
  (stopped | (enable & context.fetch = published & queue_idle())) &
  batch.packets = 0 & !used_write.valid;
