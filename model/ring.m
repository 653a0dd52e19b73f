-- =============================================================================
-- ring.m    Driver, doorbells and device on one packed ring
-- =============================================================================

const
  RING_SIZE   : 4;
  WINDOW      : 2;
  READ_MAX    : 2;
  CHAIN_MAX   : 3;
  TABLE_SIZE  : 2;
  ENTRIES     : 8;
  BATCH_COUNT : 2;
  DOORBELLS   : 2;
  USED_WRITES : 2;

  -- Wake bit as eligibility, cleared by every take
  FAULT       : false;

type
  offset_t    : 0..RING_SIZE-1;
  index_t     : 0..2*RING_SIZE-1;
  span_t      : 0..RING_SIZE;
  seq_t       : 0..ENTRIES-1;
  count_t     : 0..ENTRIES;
  frag_t      : 0..CHAIN_MAX-1;
  table_t     : 0..TABLE_SIZE-1;
  owner_t     : enum { DRIVER, DEVICE, RETURNED };
  kind_t      : enum { RING_ENTRY, INDIRECT_ENTRY, TABLE_ENTRY };
  read_kind_t : enum { RING_READ, TABLE_READ };
  message_t   : enum { NONE, ASKED, ANSWERED };

  -- Buffer contents, as the driver wrote them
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

  used_write_t : record
    index   : index_t;
    id      : seq_t;
    entries : span_t;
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

  -- Ownership, for the checks only
  owner       : array [offset_t] of owner_t;
  table_owner : owner_t;

  -- ===========================================================================
  -- Driver
  -- ===========================================================================

  driver : record
    next       : index_t;
    reclaim    : index_t;
    free       : span_t;
    written    : count_t;
    packets    : count_t;
    ended      : boolean;
    filling    : boolean;
    length     : 1..CHAIN_MAX;
    indirect   : boolean;
    unrung     : boolean;
    spare      : boolean;
    table_busy : boolean;
  end;

  book : array [offset_t] of book_t;

  -- ===========================================================================
  -- Channels
  -- ===========================================================================

  doorbells      : array [0..DOORBELLS-1] of index_t;
  doorbell_count : 0..DOORBELLS;

  read : record
    state : message_t;
    kind  : read_kind_t;
    start : index_t;
    count : 1..READ_MAX;
    data  : array [0..READ_MAX-1] of descriptor_t;
  end;

  used_writes : array [0..USED_WRITES-1] of used_write_t;
  used_count  : 0..USED_WRITES;

  -- ===========================================================================
  -- Device
  -- ===========================================================================

  published : index_t;
  wake      : boolean;

  prefetch : record
    fetch      : index_t;
    busy       : boolean;
    chain      : boolean;
    table_left : 0..TABLE_SIZE;
    table_next : table_t;
    table_id   : seq_t;
  end;

  window       : array [0..WINDOW-1] of window_entry_t;
  window_count : 0..WINDOW;

  sched : record
    open       : boolean;
    entries    : 0..CHAIN_MAX;
    id         : seq_t;
    reading    : boolean;
    from_table : boolean;
    buffer     : offset_t;
    last       : boolean;
  end;

  batch : record
    index   : index_t;
    packets : 0..BATCH_COUNT;
    entries : span_t;
    id      : seq_t;
  end;

  -- Stream checker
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

function to_ring_end(index : index_t) : span_t;
begin
  return RING_SIZE - offset(index);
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
-- Device helpers
-- =============================================================================

procedure push(kind : kind_t; last : boolean; id : seq_t; buffer : offset_t);
begin
  assert window_count < WINDOW "window overflow";
  window[window_count].kind   := kind;
  window[window_count].last   := last;
  window[window_count].id     := id;
  window[window_count].buffer := buffer;
  window_count := window_count + 1;
end;

-- Entries a ring read would bring, if the window had room
function ring_read_size() : span_t;
var pending : 0..2*RING_SIZE-1;
begin
  pending := distance(prefetch.fetch, published);
  return min2(min2(pending, to_ring_end(prefetch.fetch)), READ_MAX);
end;

-- =============================================================================
-- Start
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

  driver.next       := 0;
  driver.reclaim    := 0;
  driver.free       := RING_SIZE;
  driver.written    := 0;
  driver.packets    := 0;
  driver.ended      := false;
  driver.filling    := false;
  undefine driver.length;
  driver.indirect   := false;
  driver.unrung     := false;
  driver.spare      := true;
  driver.table_busy := false;

  undefine doorbells;
  doorbell_count := 0;
  undefine read;
  read.state := NONE;
  undefine used_writes;
  used_count := 0;

  published := 0;
  wake      := false;

  prefetch.fetch      := 0;
  prefetch.busy       := false;
  prefetch.chain      := false;
  prefetch.table_left := 0;
  undefine prefetch.table_next;
  undefine prefetch.table_id;

  undefine window;
  window_count := 0;

  undefine sched;
  sched.open    := false;
  sched.reading := false;

  batch.index   := 0;
  batch.packets := 0;
  batch.entries := 0;
  undefine batch.id;

  stream.seq  := 0;
  stream.frag := 0;
end;

-- =============================================================================
-- Driver
-- =============================================================================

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
  !driver.filling & !driver.ended & driver.free >= 1 & driver.written + 1 <= ENTRIES
==>
begin
  write_entry(driver.next, false, false, 1, driver.packets, 0, true);
  publish(1, false);
end;

-- Every entry but the head, then the head's body without its flags
ruleset length : 2..CHAIN_MAX do
  rule "driver writes the body of a chain"
    !driver.filling & !driver.ended & driver.free >= length & driver.written + length <= ENTRIES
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
    !driver.filling & !driver.ended & !driver.table_busy & driver.free >= 1 & driver.written + 1 <= ENTRIES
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

rule "driver rings"
  driver.unrung & doorbell_count < DOORBELLS
==>
begin
  cover "two doorbells in flight" doorbell_count = 1;
  doorbells[doorbell_count] := driver.next;
  doorbell_count := doorbell_count + 1;
  driver.unrung := false;
end;

-- One doorbell that publishes nothing new, at any time
rule "driver rings a stale doorbell"
  !driver.unrung & driver.spare & doorbell_count < DOORBELLS
==>
begin
  doorbells[doorbell_count] := driver.next;
  doorbell_count := doorbell_count + 1;
  driver.spare := false;
end;

-- One used element returns every packet up to its ID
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
        -- Contents of a freed entry are never read again, so they are dropped to keep the state space small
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
-- Doorbell intake
-- =============================================================================

-- The latest doorbell wins
rule "doorbell lands"
  doorbell_count > 0
==>
begin
  cover "doorbell publishes nothing new" doorbells[0] = published;
  cover "doorbell publishes more than the window" distance(prefetch.fetch, doorbells[0]) > WINDOW;
  published := doorbells[0];
  wake := true;
  for k : 0..DOORBELLS-2 do
    if k + 1 < doorbell_count then
      doorbells[k] := doorbells[k + 1];
    endif;
  endfor;
  undefine doorbells[DOORBELLS - 1];
  doorbell_count := doorbell_count - 1;
end;

-- =============================================================================
-- Prefetcher
-- =============================================================================

rule "prefetcher takes the queue for a ring read"
  !prefetch.busy & prefetch.table_left = 0 &
  (FAULT ? wake : prefetch.fetch != published) &
  WINDOW - window_count >= ring_read_size()
==>
var size : span_t;
begin
  size := min2(ring_read_size(), WINDOW - window_count);
  cover "take reads less than is published" size < distance(prefetch.fetch, published);
  cover "ring read continues a chain across the ring end" prefetch.chain & offset(prefetch.fetch) = 0;
  wake := false;
  if size > 0 then
    read.state := ASKED;
    read.kind  := RING_READ;
    read.start := prefetch.fetch;
    read.count := size;
    prefetch.busy := true;
  endif;
end;

-- A table is read in pieces of at most the free window space
rule "prefetcher reads a table piece"
  !prefetch.busy & prefetch.table_left > 0 & window_count < WINDOW
==>
begin
  read.state := ASKED;
  read.kind  := TABLE_READ;
  read.start := prefetch.table_next;
  read.count := min2(min2(prefetch.table_left, WINDOW - window_count), READ_MAX);
  cover "table read in pieces" read.count < prefetch.table_left;
  prefetch.busy := true;
end;

rule "host answers a descriptor read"
  read.state = ASKED
==>
var index : index_t;
begin
  for k : 0..READ_MAX-1 do
    if k < read.count then
      if read.kind = RING_READ then
        index := advance(read.start, k);
        assert owner[offset(index)] = DEVICE & ring[offset(index)].avail = wrap(index)
          "device reads an entry the driver has not made available in this wrap";
        read.data[k] := ring[offset(index)];
      else
        assert table_owner = DEVICE "device reads a table the driver has not made available";
        read.data[k] := table[read.start + k];
      endif;
    endif;
  endfor;
  read.state := ANSWERED;
end;

rule "prefetcher takes the answer"
  read.state = ANSWERED
==>
var index : index_t;
    stop : boolean;
    d : descriptor_t;
begin
  stop := false;
  for k : 0..READ_MAX-1 do
    if k < read.count & !stop then
      d := read.data[k];
      if read.kind = TABLE_READ then
        -- Only WRITE is read inside a table
        if d.write then error "guest error against a correct driver: WRITE in a table"; endif;
        push(TABLE_ENTRY, prefetch.table_left = 1, prefetch.table_id, read.start + k);
        prefetch.table_left := prefetch.table_left - 1;
        if prefetch.table_left > 0 then
          prefetch.table_next := prefetch.table_next + 1;
        else
          undefine prefetch.table_next;
          undefine prefetch.table_id;
        endif;
      else
        index := advance(read.start, k);
        if !available(d, index) then
          if prefetch.chain then error "guest error against a correct driver: unavailable inside a chain"; endif;
          -- Back-off, never taken with a correct driver
          stop := true;
        elsif d.write | (d.indirect & d.next) then
          error "guest error against a correct driver: WRITE or INDIRECT with NEXT";
        elsif d.indirect then
          -- The rest of the read is dropped and the table comes next
          push(INDIRECT_ENTRY, false, d.id, offset(index));
          prefetch.table_left := d.table_len;
          prefetch.table_next := 0;
          prefetch.table_id   := d.id;
          prefetch.fetch := advance(prefetch.fetch, 1);
          stop := true;
        else
          push(RING_ENTRY, !d.next, d.id, offset(index));
          prefetch.chain := d.next;
          prefetch.fetch := advance(prefetch.fetch, 1);
        endif;
      endif;
    endif;
  endfor;

  if read.kind = RING_READ & prefetch.chain & prefetch.fetch = published then
    error "guest error against a correct driver: chain reaches the published offset";
  endif;

  prefetch.busy := false;
  undefine read;
  read.state := NONE;
end;

-- =============================================================================
-- Fragment scheduler
-- =============================================================================

rule "scheduler takes a descriptor"
  window_count > 0 & !sched.reading
==>
var e : window_entry_t;
begin
  e := window[0];
  for k : 0..WINDOW-2 do
    window[k] := window[k + 1];
  endfor;
  undefine window[WINDOW - 1];
  window_count := window_count - 1;

  switch e.kind
  case INDIRECT_ENTRY:
    assert !sched.open "indirect descriptor inside an open packet";
    sched.open    := true;
    sched.entries := 1;
    sched.id      := e.id;
  case RING_ENTRY:
    if !sched.open then
      sched.open    := true;
      sched.entries := 0;
    endif;
    sched.entries    := sched.entries + 1;
    cover "chain longer than the window" sched.entries > WINDOW;
    sched.id         := e.id;
    sched.reading    := true;
    sched.from_table := false;
    sched.buffer     := e.buffer;
    sched.last       := e.last;
  case TABLE_ENTRY:
    assert sched.open "table entry outside a packet";
    sched.reading    := true;
    sched.from_table := true;
    sched.buffer     := e.buffer;
    sched.last       := e.last;
  endswitch;
end;

-- Payload read and stream output in one step. The packet completes with its last fragment.
rule "payload arrives"
  sched.reading & (!sched.last | batch.packets < BATCH_COUNT)
==>
var v : data_t;
begin
  if sched.from_table then
    assert table_owner = DEVICE "device reads a buffer the driver has not made available";
    v := table[sched.buffer].data;
  else
    assert owner[sched.buffer] = DEVICE "device reads a buffer the driver has not made available";
    v := ring[sched.buffer].data;
  endif;

  assert v.seq = stream.seq "packet out of ring order or not the one written";
  assert v.frag = stream.frag & v.last = sched.last "fragment out of order or packet cut";

  if sched.last then
    stream.seq  := stream.seq + 1;
    stream.frag := 0;
    batch.packets := batch.packets + 1;
    batch.entries := batch.entries + sched.entries;
    batch.id      := sched.id;
    undefine sched;
    sched.open    := false;
    sched.reading := false;
  else
    stream.frag := stream.frag + 1;
    sched.reading := false;
    undefine sched.from_table;
    undefine sched.buffer;
    undefine sched.last;
  endif;
end;

-- =============================================================================
-- Used writer
-- =============================================================================

-- Packet count, time-out and an idle queue all end a batch, so the model lets it end at any time.
rule "used writer ends a batch"
  batch.packets > 0 & used_count < USED_WRITES
==>
begin
  cover "batch of two packets" batch.packets = 2;
  cover "two used writes in flight" used_count = 1;
  used_writes[used_count].index   := batch.index;
  used_writes[used_count].id      := batch.id;
  used_writes[used_count].entries := batch.entries;
  used_count := used_count + 1;
  batch.index   := advance(batch.index, batch.entries);
  batch.packets := 0;
  batch.entries := 0;
  undefine batch.id;
end;

rule "used element lands"
  used_count > 0
==>
var w : used_write_t;
    index : index_t;
begin
  w := used_writes[0];
  for k : 0..USED_WRITES-2 do
    used_writes[k] := used_writes[k + 1];
  endfor;
  undefine used_writes[USED_WRITES - 1];
  used_count := used_count - 1;

  for k : 0..RING_SIZE-1 do
    if k < w.entries then
      index := advance(w.index, k);
      assert owner[offset(index)] = DEVICE "used element covers an entry the device does not hold";
      owner[offset(index)] := RETURNED;
    endif;
  endfor;
  cover "used element in the second wrap" !wrap(w.index);
  ring[offset(w.index)].avail := wrap(w.index);
  ring[offset(w.index)].used  := wrap(w.index);
  ring[offset(w.index)].id    := w.id;
end;

-- =============================================================================
-- End
-- =============================================================================

rule "every packet used"
  (driver.written = ENTRIES | driver.ended) & driver.free = RING_SIZE & !driver.filling
==>
begin
  cover "two wraps completed" driver.written = ENTRIES;
end;

invariant "stream never runs ahead of the driver"
  stream.seq <= driver.packets;

liveness "every published entry is used"
  driver.free = RING_SIZE & !driver.filling;
