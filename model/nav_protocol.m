-- ----------------------------------------------------------------------------
-- nav_protocol.m : NAV record update and expiry scan messages
-- ----------------------------------------------------------------------------

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

-- One channel and one class with its two records. The 3-bit time stands in
-- for the 32-bit microsecond count and a duration of at most 2 for 2^15 - 1,
-- so every pair of expiries that is compared lies less than half the range
-- apart, as in the block. Every time is held as an offset from now, modulo
-- the range, and a tick moves all of them back by one. No rule depends on
-- now itself, so this removes a factor of 8 from the state count.
const
  TIME_MOD      : 8;
  MAX_DURATION  : 2;
  RECORDS       : 2;
  QUEUE_DEPTH   : 1;
  SLOTS         : 2;
  REQUEST_DEPTH : 4;

type
  Time         : 0..TIME_MOD-1;
  Duration     : 1..MAX_DURATION;
  RecordIndex  : 0..RECORDS-1;
  RecordCount  : 0..RECORDS;
  QueueCount   : 0..QUEUE_DEPTH;
  SlotCount    : 0..SLOTS;
  RequestCount : 0..REQUEST_DEPTH;
  ResultCount  : 0..RECORDS*SLOTS;

  NavRecord : record
    valid  : boolean;
    expiry : Time;
  end;

  RecordPair : array [RecordIndex] of NavRecord;

  -- aged: accepted before the last tick
  Update : record
    expiry : Time;
    aged   : boolean;
  end;

  RequestKind : enum { READ, WRITE };

  Request : record
    kind   : RequestKind;
    index  : RecordIndex;
    update : Update;
  end;

  ReadResult : record
    index : RecordIndex;
    data  : NavRecord;
  end;

  Slot : record
    update    : Update;
    writing   : boolean;
    received  : array [RecordIndex] of boolean;
    forwarded : array [RecordIndex] of boolean;
    data      : RecordPair;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  busy           : boolean;
  overflow       : boolean;

  -- record store, valid bits and written-since-scan-read bits
  store          : RecordPair;
  written        : array [RecordIndex] of boolean;

  -- update queue and update unit, oldest first
  queue          : array [0..QUEUE_DEPTH-1] of Update;
  queue_count    : QueueCount;
  slots          : array [0..SLOTS-1] of Slot;
  slot_count     : SlotCount;

  -- update unit to store, in order, and read results back
  requests       : array [0..REQUEST_DEPTH-1] of Request;
  request_count  : RequestCount;
  results        : array [0..RECORDS*SLOTS-1] of ReadResult;
  result_count   : ResultCount;

  -- expiry scan
  scan_active    : boolean;
  scan_issued    : RecordCount;
  scan_checked   : RecordCount;
  scan_found     : boolean;
  scan_results   : array [RecordIndex] of ReadResult;
  scan_count     : RecordCount;
  clears         : array [RecordIndex] of RecordIndex;
  clear_count    : RecordCount;

  -- updates applied at acceptance, in order
  reference      : RecordPair;

-- ----------------------------------------------------------------------------
-- Expiry rules
-- ----------------------------------------------------------------------------

function later(first: Time; second: Time): boolean;
var difference : Time;
begin
  difference := (first + TIME_MOD - second) % TIME_MOD;
  return difference >= 1 & difference < TIME_MOD / 2;
end;

function active(entry: NavRecord): boolean;
begin
  return entry.valid & later(entry.expiry, 0);
end;

function victim(pair: RecordPair): RecordIndex;
begin
  if !pair[0].valid then
    return 0;
  endif;
  if !pair[1].valid then
    return 1;
  endif;
  if later(pair[0].expiry, pair[1].expiry) then
    return 1;
  endif;
  return 0;
end;

function replaces(pair: RecordPair; expiry: Time): boolean;
var target : RecordIndex;
begin
  target := victim(pair);
  return !pair[target].valid | later(expiry, pair[target].expiry);
end;

function active_count(pair: RecordPair; expiry: Time): RecordCount;
var count : RecordCount;
begin
  count := 0;
  for index : RecordIndex do
    if active(pair[index]) & pair[index].expiry = expiry then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function read_pending(): boolean;
begin
  return exists index : 0..REQUEST_DEPTH-1 do
    index < request_count & requests[index].kind = READ
  endexists;
end;

function update_pending(): boolean;
begin
  return queue_count > 0 | slot_count > 0;
end;

function aged_pending(): boolean;
begin
  return (exists index : 0..QUEUE_DEPTH-1 do
            index < queue_count & queue[index].aged
          endexists)
       | (exists index : 0..SLOTS-1 do
            index < slot_count & slots[index].update.aged
          endexists);
end;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

procedure age_time(var time: Time);
begin
  time := (time + TIME_MOD - 1) % TIME_MOD;
end;

procedure age_record(var entry: NavRecord);
begin
  if !isundefined(entry.valid) then
    if entry.valid then
      age_time(entry.expiry);
    endif;
  endif;
end;

procedure clear_record(var entry: NavRecord);
begin
  entry.valid := false;
  undefine entry.expiry;
end;

procedure set_record(var entry: NavRecord; expiry: Time);
begin
  entry.valid := true;
  entry.expiry := expiry;
end;

procedure push_request(kind: RequestKind; index: RecordIndex; update: Update);
begin
  assert request_count < REQUEST_DEPTH "request channel overflow";
  requests[request_count].kind := kind;
  requests[request_count].index := index;
  if kind = WRITE then
    requests[request_count].update.expiry := update.expiry;
    undefine requests[request_count].update.aged;
  else
    undefine requests[request_count].update;
  endif;
  request_count := request_count + 1;
end;

procedure pop_request();
begin
  for index : 0..REQUEST_DEPTH-2 do
    requests[index] := requests[index + 1];
  endfor;
  request_count := request_count - 1;
  undefine requests[REQUEST_DEPTH-1];
end;

procedure apply_reference(expiry: Time);
var target : RecordIndex;
begin
  target := victim(reference);
  if replaces(reference, expiry) then
    set_record(reference[target], expiry);
  endif;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate
begin
  busy := false;
  overflow := false;
  for index : RecordIndex do
    clear_record(store[index]);
    clear_record(reference[index]);
    written[index] := false;
  endfor;
  undefine queue;
  queue_count := 0;
  undefine slots;
  slot_count := 0;
  undefine requests;
  request_count := 0;
  undefine results;
  result_count := 0;
  scan_active := false;
  undefine scan_issued;
  undefine scan_checked;
  undefine scan_found;
  undefine scan_results;
  scan_count := 0;
  undefine clears;
  clear_count := 0;
end;

-- ----------------------------------------------------------------------------
-- Link and timebase
-- ----------------------------------------------------------------------------

-- The flag is set whether or not the queue takes the update.
ruleset duration : Duration do
  rule "update arrives"
    true
  ==>
  var expiry : Time;
  begin
    expiry := duration;
    busy := true;
    if queue_count = QUEUE_DEPTH then
      overflow := true;
    else
      queue[queue_count].expiry := expiry;
      queue[queue_count].aged := false;
      queue_count := queue_count + 1;
      apply_reference(expiry);
    endif;
  end;
endruleset;

-- A tick waits for the scan of the previous tick and for every update
-- accepted before that tick, because both finish within the microsecond.
rule "tick"
  !scan_active & !aged_pending()
==>
begin
  for index : RecordIndex do
    age_record(store[index]);
    age_record(reference[index]);
    if !active(reference[index]) then
      clear_record(reference[index]);
    endif;
  endfor;

  for index : 0..QUEUE_DEPTH-1 do
    if index < queue_count then
      age_time(queue[index].expiry);
      queue[index].aged := true;
    endif;
  endfor;

  for index : 0..SLOTS-1 do
    if index < slot_count then
      age_time(slots[index].update.expiry);
      slots[index].update.aged := true;
      if !slots[index].writing then
        for entry : RecordIndex do
          age_record(slots[index].data[entry]);
        endfor;
      endif;
    endif;
  endfor;

  for index : 0..REQUEST_DEPTH-1 do
    if index < request_count & requests[index].kind = WRITE then
      age_time(requests[index].update.expiry);
    endif;
  endfor;

  for index : 0..RECORDS*SLOTS-1 do
    if index < result_count then
      age_record(results[index].data);
    endif;
  endfor;

  scan_active := true;
  scan_issued := 0;
  scan_checked := 0;
  scan_found := false;
end;

-- ----------------------------------------------------------------------------
-- Update unit
-- ----------------------------------------------------------------------------

rule "update issues reads"
  queue_count > 0 & slot_count < SLOTS
==>
begin
  slots[slot_count].update := queue[0];
  slots[slot_count].writing := false;
  for index : RecordIndex do
    slots[slot_count].received[index] := false;
    slots[slot_count].forwarded[index] := false;
    undefine slots[slot_count].data[index];
    push_request(READ, index, queue[0]);
  endfor;
  slot_count := slot_count + 1;

  for index : 0..QUEUE_DEPTH-1 do
    if index + 1 < queue_count then
      queue[index] := queue[index + 1];
    endif;
  endfor;
  queue_count := queue_count - 1;
  undefine queue[QUEUE_DEPTH-1];
end;

-- Results return in request order, so each belongs to the oldest slot that
-- still waits for one.
rule "update receives read result"
  result_count > 0
==>
var slot     : 0..SLOTS;
    expected : RecordIndex;
    result   : ReadResult;
begin
  result := results[0];
  for index : 0..RECORDS*SLOTS-2 do
    results[index] := results[index + 1];
  endfor;
  result_count := result_count - 1;
  undefine results[RECORDS*SLOTS-1];

  slot := SLOTS;
  for index := SLOTS-1 to 0 by -1 do
    if index < slot_count & !slots[index].writing
       & !(slots[index].received[0] & slots[index].received[1]) then
      slot := index;
    endif;
  endfor;
  if slot = SLOTS then
    error "read result with no read outstanding";
  endif;

  if slots[slot].received[0] then
    expected := 1;
  else
    expected := 0;
  endif;
  if result.index != expected then
    error "read result out of order";
  endif;

  slots[slot].received[expected] := true;
  if !slots[slot].forwarded[expected] then
    slots[slot].data[expected] := result.data;
  endif;
end;

-- Slots decide in order. A write is forwarded to every younger slot, whose
-- reads are ahead of the write in the store's order.
procedure remove_slot(slot: 0..SLOTS-1);
begin
  for index : 0..SLOTS-2 do
    if index >= slot then
      slots[index] := slots[index + 1];
    endif;
  endfor;
  slot_count := slot_count - 1;
  undefine slots[SLOTS-1];
end;

ruleset slot : 0..SLOTS-1 do
  rule "update decides"
    slot < slot_count & !slots[slot].writing
    & slots[slot].received[0] & slots[slot].received[1]
    & forall older : 0..SLOTS-1 do
        older >= slot | slots[older].writing
      endforall
  ==>
  var target : RecordIndex;
      update : Update;
  begin
    update := slots[slot].update;
    target := victim(slots[slot].data);
    if replaces(slots[slot].data, update.expiry) then
      push_request(WRITE, target, update);
      for younger : 0..SLOTS-1 do
        if younger > slot & younger < slot_count then
          slots[younger].forwarded[target] := true;
          set_record(slots[younger].data[target], update.expiry);
        endif;
      endfor;
      slots[slot].writing := true;
      undefine slots[slot].received;
      undefine slots[slot].forwarded;
      undefine slots[slot].data;
    else
      remove_slot(slot);
    endif;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Record store
-- ----------------------------------------------------------------------------

rule "store serves update request"
  request_count > 0
==>
var request : Request;
begin
  request := requests[0];
  pop_request();

  if request.kind = READ then
    assert result_count < RECORDS*SLOTS "result channel overflow";
    results[result_count].index := request.index;
    if store[request.index].valid then
      results[result_count].data := store[request.index];
    else
      results[result_count].data.valid := false;
      undefine results[result_count].data.expiry;
    endif;
    result_count := result_count + 1;
  else
    if store[request.index].valid then
      assert later(request.update.expiry, store[request.index].expiry)
        "record moves to an earlier expiry";
    endif;
    set_record(store[request.index], request.update.expiry);
    if scan_active then
      written[request.index] := true;
    endif;

    if slot_count = 0 | !slots[0].writing then
      error "record write with no update waiting for it";
    endif;
    remove_slot(0);
  endif;
end;

-- Updates are ahead of the scan on the read port.
rule "store serves scan read"
  scan_active & scan_issued < RECORDS & !read_pending()
==>
begin
  written[scan_issued] := false;
  scan_results[scan_count].index := scan_issued;
  if store[scan_issued].valid then
    scan_results[scan_count].data := store[scan_issued];
  else
    scan_results[scan_count].data.valid := false;
    undefine scan_results[scan_count].data.expiry;
  endif;
  scan_count := scan_count + 1;
  scan_issued := scan_issued + 1;
end;

rule "store serves valid clear"
  clear_count > 0
==>
var index : RecordIndex;
begin
  index := clears[0];
  if clear_count > 1 then
    clears[0] := clears[1];
  endif;
  undefine clears[clear_count - 1];
  clear_count := clear_count - 1;

  if !scan_active then
    error "valid clear outside a scan";
  endif;
  if !written[index] then
    assert !active(store[index]) "scan clears an active record";
    clear_record(store[index]);
  endif;
end;

-- ----------------------------------------------------------------------------
-- Expiry scan
-- ----------------------------------------------------------------------------

rule "scan receives read result"
  scan_count > 0
==>
var result : ReadResult;
begin
  result := scan_results[0];
  scan_results[0] := scan_results[1];
  undefine scan_results[RECORDS-1];
  scan_count := scan_count - 1;

  if !scan_active | scan_checked >= scan_issued then
    error "scan result with no scan read outstanding";
  endif;
  if result.index != scan_checked then
    error "scan result out of order";
  endif;

  if active(result.data) then
    scan_found := true;
  elsif result.data.valid then
    clears[clear_count] := result.index;
    clear_count := clear_count + 1;
  endif;
  scan_checked := scan_checked + 1;
end;

rule "scan ends"
  scan_active & scan_checked = RECORDS & clear_count = 0
==>
begin
  busy := scan_found | update_pending()
        | exists index : RecordIndex do written[index] endexists;
  scan_active := false;
  undefine scan_issued;
  undefine scan_checked;
  undefine scan_found;
  for index : RecordIndex do
    written[index] := false;
  endfor;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "busy while a record is active or an update is pending"
  busy | !(update_pending()
            | exists index : RecordIndex do active(store[index]) endexists);

-- A valid record is at most one tick behind now, which keeps every compare
-- inside half the range of the counter.
invariant "valid records stay inside the compare range"
  forall index : RecordIndex do
    !store[index].valid
    | store[index].expiry <= MAX_DURATION
    | store[index].expiry = TIME_MOD - 1
  endforall;

invariant "no accepted update lost once the unit is idle"
  update_pending()
  | forall expiry : Time do
      active_count(store, expiry) = active_count(reference, expiry)
    endforall;

liveness "updates and scan can drain"
  !update_pending() & !scan_active;
