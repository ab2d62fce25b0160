-- ----------------------------------------------------------------------------
-- nav_pipeline.m : NAV update pipeline and expiry scan, cycle by cycle
-- ----------------------------------------------------------------------------

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

-- One rule fires per core clock edge. The modelled class is one channel with
-- its two records. Updates of every other channel and class are folded into
-- OTHER_UPDATE, and the scan reads of their records into OTHER_ADDRESS, so
-- that they take queue entries, read cycles and write registers.
--
-- The 3-bit time stands in for the 32-bit microsecond count and a duration
-- of at most 2 for 2^15 - 1. Every time is held as an offset from now,
-- modulo the range, and a tick or a timebase load moves all of them back.
-- No rule depends on now itself, so this removes a factor of 8 from the
-- state count.
const
  TIME_MOD      : 8;
  MAX_DURATION  : 2;
  QUEUE_DEPTH   : 1;
  RECORDS       : 2;
  OTHER_ADDRESS : 2;

type
  Time        : 0..TIME_MOD-1;
  Duration    : 1..MAX_DURATION;
  RecordIndex : 0..RECORDS-1;
  Address     : 0..RECORDS;
  QueueCount  : 0..QUEUE_DEPTH;

  -- nav_q: 0 idle, 1 to MAX_DURATION a class update, MAX_DURATION + 1 other
  NavInput    : 0..MAX_DURATION+1;

  UpdateKind  : enum { CLASS_UPDATE, OTHER_UPDATE };

  -- aged: accepted before the last tick
  Update : record
    kind   : UpdateKind;
    expiry : Time;
    aged   : boolean;
  end;

  -- stage_a to stage_d with the record registers of stages c and d
  Stage : record
    full     : boolean;
    update   : Update;
    record_a : Time;
    record_b : Time;
  end;

  ScanPhase : enum { SCAN_BEFORE, SCAN_RECORD_1, SCAN_AFTER };

  ScanStage : record
    full    : boolean;
    address : Address;
    last    : boolean;
    written : boolean;
    data    : Time;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- port registers and timebase
  nav_q           : NavInput;
  tick_q          : boolean;
  tick_pulse      : boolean;

  -- queue, oldest first
  queue           : array [0..QUEUE_DEPTH-1] of Update;
  queue_count     : QueueCount;

  -- update pipeline
  stage_a         : Stage;
  stage_b         : Stage;
  stage_c         : Stage;
  stage_d         : Stage;

  -- record memory, valid flops and write registers
  read_enable_q   : boolean;
  read_address_q  : Address;
  read_data       : Time;
  memory          : array [RecordIndex] of Time;
  record_valid    : array [RecordIndex] of boolean;
  write_enable_q  : boolean;
  write_address_q : Address;
  write_data_q    : Time;
  history_address : Address;
  history_data    : Time;

  -- expiry scan
  scan_active     : boolean;
  scan_phase      : ScanPhase;
  scan_stage0     : ScanStage;
  scan_stage1     : ScanStage;
  scan_stage2     : ScanStage;
  scan_found      : boolean;
  scan_written    : boolean;
  scan_end        : boolean;

  -- outputs
  busy_flag       : boolean;
  status_overflow : boolean;

  -- class updates applied at acceptance, in order
  reference_valid : array [RecordIndex] of boolean;
  reference       : array [RecordIndex] of Time;

-- ----------------------------------------------------------------------------
-- Expiry rules
-- ----------------------------------------------------------------------------

function later(first: Time; second: Time): boolean;
var difference : Time;
begin
  difference := (first + TIME_MOD - second) % TIME_MOD;
  return difference >= 1 & difference < TIME_MOD / 2;
end;

-- A record write is visible in the write register for one cycle before it
-- reaches the memory, while its valid bit is already set.
function record_value(index: RecordIndex): Time;
begin
  if write_enable_q & write_address_q = index then
    return write_data_q;
  endif;
  return memory[index];
end;

function record_active(index: RecordIndex): boolean;
begin
  return record_valid[index] & later(record_value(index), 0);
end;

function reference_active(index: RecordIndex): boolean;
begin
  return reference_valid[index] & later(reference[index], 0);
end;

function class_stage(stage: Stage): boolean;
begin
  return stage.full & stage.update.kind = CLASS_UPDATE;
end;

function class_pending(): boolean;
begin
  return class_stage(stage_a) | class_stage(stage_b)
       | class_stage(stage_c) | class_stage(stage_d)
       | exists index : 0..QUEUE_DEPTH-1 do
           index < queue_count & queue[index].kind = CLASS_UPDATE
         endexists;
end;

function aged_pending(): boolean;
begin
  return (stage_a.full & stage_a.update.aged)
       | (stage_b.full & stage_b.update.aged)
       | (stage_c.full & stage_c.update.aged)
       | (stage_d.full & stage_d.update.aged)
       | exists index : 0..QUEUE_DEPTH-1 do
           index < queue_count & queue[index].aged
         endexists;
end;

function update_taken(): boolean;
begin
  return nav_q != 0;
end;

function load_blocked(): boolean;
begin
  return record_valid[0] | record_valid[1] | queue_count > 0
       | stage_a.full | stage_b.full | stage_c.full | stage_d.full
       | update_taken();
end;

function scan_idle(): boolean;
begin
  return !scan_active & !scan_stage0.full & !scan_stage1.full
       & !scan_stage2.full & !scan_end;
end;

function issue_update(): boolean;
begin
  return !stage_a.full & queue_count > 0;
end;

function issue_scan(): boolean;
begin
  return !stage_a.full & queue_count = 0 & scan_active & !tick_pulse;
end;

function active_count(class_side: boolean; expiry: Time): Address;
var count : Address;
begin
  count := 0;
  for index : RecordIndex do
    if class_side then
      if record_active(index) & record_value(index) = expiry then
        count := count + 1;
      endif;
    else
      if reference_active(index) & reference[index] = expiry then
        count := count + 1;
      endif;
    endif;
  endfor;
  return count;
end;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

procedure shift_time(var time: Time; shift: Time);
begin
  if !isundefined(time) then
    time := (time + TIME_MOD - shift) % TIME_MOD;
  endif;
end;

procedure copy_time(var destination: Time; var source: Time);
begin
  if isundefined(source) then
    undefine destination;
  else
    destination := source;
  endif;
end;

procedure shift_stage(var stage: Stage; shift: Time);
begin
  if stage.full then
    if stage.update.kind = CLASS_UPDATE then
      shift_time(stage.update.expiry, shift);
    endif;
    shift_time(stage.record_a, shift);
    shift_time(stage.record_b, shift);
  endif;
end;

procedure empty_stage(var stage: Stage);
begin
  stage.full := false;
  undefine stage.update;
  undefine stage.record_a;
  undefine stage.record_b;
end;

procedure empty_scan_stage(var stage: ScanStage);
begin
  stage.full := false;
  undefine stage.address;
  undefine stage.last;
  undefine stage.written;
  undefine stage.data;
end;

procedure apply_reference(expiry: Time);
var target : RecordIndex;
begin
  if !reference_valid[0] then
    target := 0;
  elsif !reference_valid[1] then
    target := 1;
  elsif later(reference[0], reference[1]) then
    target := 1;
  else
    target := 0;
  endif;
  if !reference_valid[target] | later(expiry, reference[target]) then
    reference_valid[target] := true;
    reference[target] := expiry;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Start after reset and clear
-- ----------------------------------------------------------------------------

startstate
begin
  nav_q := 0;
  tick_q := false;
  tick_pulse := false;
  undefine queue;
  queue_count := 0;
  empty_stage(stage_a);
  empty_stage(stage_b);
  empty_stage(stage_c);
  empty_stage(stage_d);
  read_enable_q := false;
  undefine read_address_q;
  undefine read_data;
  undefine memory;
  write_enable_q := false;
  write_address_q := OTHER_ADDRESS;
  undefine write_data_q;
  history_address := OTHER_ADDRESS;
  undefine history_data;
  scan_active := false;
  undefine scan_phase;
  empty_scan_stage(scan_stage0);
  empty_scan_stage(scan_stage1);
  empty_scan_stage(scan_stage2);
  scan_found := false;
  scan_written := false;
  scan_end := false;
  busy_flag := false;
  status_overflow := false;
  for index : RecordIndex do
    record_valid[index] := false;
    reference_valid[index] := false;
  endfor;
  undefine reference;
end;

-- ----------------------------------------------------------------------------
-- Clock edge
-- ----------------------------------------------------------------------------

-- Inputs sampled at the edge: nav_input and tick_input at the port
-- registers, load_input as the timebase load event, scan_choice for where
-- the modelled records sit in the scan order, and other_write for whether an
-- update of another class writes. A choice that does not matter in a state
-- is held at 0. A load moves now by half the range, the move that turns
-- the most compares around.
--
-- A tick is sampled only when the previous scan has ended and every class
-- update accepted before the previous tick has been decided, because both
-- finish well within the microsecond.
ruleset nav_input : NavInput;
        tick_input : boolean;
        load_input : boolean;
        scan_choice : boolean;
        other_write : boolean do
rule "clock edge"
  (!tick_input | (scan_idle() & !tick_q & !tick_pulse & !aged_pending()))
  & (!load_input | !load_blocked())
  & (!scan_choice | issue_scan())
  & (!other_write | (stage_d.full & stage_d.update.kind = OTHER_UPDATE))
==>
var
  taken          : boolean;
  class_taken    : boolean;
  push           : boolean;
  pop            : boolean;
  issue_scan_now : boolean;
  head           : Update;
  new_update     : Update;
  read_load      : boolean;
  read_next      : Address;
  scan_last      : boolean;
  forward_a      : Time;
  forward_b      : Time;
  update_write   : boolean;
  class_write    : boolean;
  write_target   : Address;
  write_expiry   : Time;
  target         : RecordIndex;
  scan_skip      : boolean;
  scan_hit       : boolean;
  scan_clear     : boolean;
  clear_index    : Address;
  scan_end_next  : boolean;
  busy_next      : boolean;
  load_taken     : boolean;
  shift          : Time;
begin

  -- --------------------------------------------------------------------------
  -- Acceptance and queue
  -- --------------------------------------------------------------------------

  taken := update_taken();
  class_taken := nav_q >= 1 & nav_q <= MAX_DURATION;
  push := taken & queue_count < QUEUE_DEPTH;
  if taken & !push & class_taken then
    status_overflow := true;
  endif;
  if push then
    if class_taken then
      new_update.kind := CLASS_UPDATE;
      new_update.expiry := nav_q;
    else
      new_update.kind := OTHER_UPDATE;
      undefine new_update.expiry;
    endif;
    new_update.aged := false;
  else
    undefine new_update;
  endif;

  -- --------------------------------------------------------------------------
  -- Read port, updates ahead of the scan
  -- --------------------------------------------------------------------------

  pop := issue_update();
  issue_scan_now := issue_scan();
  if pop then
    head := queue[0];
  else
    undefine head;
  endif;

  read_load := stage_a.full | pop | issue_scan_now;
  scan_last := false;
  if stage_a.full then
    if stage_a.update.kind = CLASS_UPDATE then
      read_next := 1;
    else
      read_next := OTHER_ADDRESS;
    endif;
  elsif pop then
    if head.kind = CLASS_UPDATE then
      read_next := 0;
    else
      read_next := OTHER_ADDRESS;
    endif;
  elsif issue_scan_now then
    switch scan_phase
    case SCAN_BEFORE:
      if scan_choice then
        read_next := 0;
      else
        read_next := OTHER_ADDRESS;
      endif;
    case SCAN_RECORD_1:
      read_next := 1;
      scan_last := scan_choice;
    case SCAN_AFTER:
      read_next := OTHER_ADDRESS;
      scan_last := scan_choice;
    endswitch;
  else
    undefine read_next;
  endif;

  -- --------------------------------------------------------------------------
  -- Forwarding into the record registers of stage d
  -- --------------------------------------------------------------------------

  undefine forward_a;
  undefine forward_b;
  if class_stage(stage_c) then
    if write_address_q = 0 then
      copy_time(forward_a, write_data_q);
    elsif history_address = 0 then
      copy_time(forward_a, history_data);
    else
      copy_time(forward_a, stage_c.record_a);
    endif;
    if write_address_q = 1 then
      copy_time(forward_b, write_data_q);
    elsif history_address = 1 then
      copy_time(forward_b, history_data);
    else
      copy_time(forward_b, read_data);
    endif;
  endif;

  -- --------------------------------------------------------------------------
  -- Record choice in stage d
  -- --------------------------------------------------------------------------

  -- Only the operands of valid records are read, so a record compared while
  -- its value is undefined is reported by the checker.
  update_write := false;
  class_write := false;
  undefine write_target;
  undefine write_expiry;
  if class_stage(stage_d) then
    write_expiry := stage_d.update.expiry;
    if !record_valid[0] then
      target := 0;
    elsif !record_valid[1] then
      target := 1;
    elsif later(stage_d.record_a, stage_d.record_b) then
      target := 1;
    else
      target := 0;
    endif;
    if !record_valid[target] then
      update_write := true;
    elsif target = 0 then
      update_write := later(write_expiry, stage_d.record_a);
    else
      update_write := later(write_expiry, stage_d.record_b);
    endif;
    if update_write then
      if record_valid[target] then
        assert later(write_expiry, record_value(target))
          "record moves to an earlier expiry";
      endif;
      class_write := true;
      write_target := target;
    else
      undefine write_expiry;
    endif;
  elsif stage_d.full & other_write then
    update_write := true;
    write_target := OTHER_ADDRESS;
  endif;

  -- --------------------------------------------------------------------------
  -- Scan check in stage 2
  -- --------------------------------------------------------------------------

  scan_hit := false;
  scan_clear := false;
  undefine clear_index;
  if scan_stage2.full & scan_stage2.address != OTHER_ADDRESS then
    scan_skip := scan_stage2.written
               | (write_enable_q & write_address_q = scan_stage2.address);
    if record_valid[scan_stage2.address] & !scan_skip then
      if later(scan_stage2.data, 0) then
        scan_hit := true;
      else
        assert !record_active(scan_stage2.address)
          "scan clears an active record";
        scan_clear := true;
        clear_index := scan_stage2.address;
      endif;
    endif;
  endif;
  scan_end_next := scan_stage2.full & scan_stage2.last & !tick_pulse;

  -- --------------------------------------------------------------------------
  -- Busy flag and timebase
  -- --------------------------------------------------------------------------

  if scan_end then
    busy_next := scan_found | scan_written | class_pending() | class_taken;
  else
    busy_next := busy_flag | class_taken;
  endif;

  load_taken := load_input;
  if load_taken then
    shift := TIME_MOD / 2;
  elsif tick_q then
    shift := 1;
  else
    shift := 0;
  endif;

  -- --------------------------------------------------------------------------
  -- Registers
  -- --------------------------------------------------------------------------

  -- scan stages, reading the write and read registers before they load
  if scan_stage1.full & !tick_pulse then
    scan_stage2 := scan_stage1;
    scan_stage2.written := scan_stage1.written
      | (scan_stage1.address != OTHER_ADDRESS & write_enable_q
         & write_address_q = scan_stage1.address);
    if scan_stage1.address != OTHER_ADDRESS then
      copy_time(scan_stage2.data, read_data);
    endif;
  else
    empty_scan_stage(scan_stage2);
  endif;

  if scan_stage0.full & !tick_pulse then
    scan_stage1 := scan_stage0;
    scan_stage1.written := scan_stage0.address != OTHER_ADDRESS
      & write_enable_q & write_address_q = scan_stage0.address;
  else
    empty_scan_stage(scan_stage1);
  endif;

  if issue_scan_now then
    scan_stage0.full := true;
    scan_stage0.address := read_next;
    scan_stage0.last := scan_last;
    undefine scan_stage0.written;
    undefine scan_stage0.data;
  else
    empty_scan_stage(scan_stage0);
  endif;

  -- update pipeline
  stage_d := stage_c;
  if class_stage(stage_c) then
    copy_time(stage_d.record_a, forward_a);
    copy_time(stage_d.record_b, forward_b);
  endif;

  stage_c := stage_b;
  if class_stage(stage_b) then
    copy_time(stage_c.record_a, read_data);
  endif;

  stage_b := stage_a;

  if pop then
    stage_a.full := true;
    stage_a.update := head;
  else
    empty_stage(stage_a);
  endif;

  -- queue
  if pop then
    for index : 0..QUEUE_DEPTH-1 do
      if index + 1 < queue_count then
        queue[index] := queue[index + 1];
      endif;
    endfor;
    undefine queue[QUEUE_DEPTH-1];
    queue_count := queue_count - 1;
  endif;
  if push then
    queue[queue_count] := new_update;
    queue_count := queue_count + 1;
    if class_taken then
      apply_reference(nav_q);
    endif;
  endif;

  -- memory read, old word on a write to the same address
  if read_enable_q & read_address_q != OTHER_ADDRESS then
    copy_time(read_data, memory[read_address_q]);
  else
    undefine read_data;
  endif;
  read_enable_q := read_load;
  if read_load then
    read_address_q := read_next;
  else
    undefine read_address_q;
  endif;

  -- memory write, then the write registers
  if write_enable_q & write_address_q != OTHER_ADDRESS then
    copy_time(memory[write_address_q], write_data_q);
  endif;
  if update_write then
    history_address := write_address_q;
    copy_time(history_data, write_data_q);
    write_address_q := write_target;
    copy_time(write_data_q, write_expiry);
  endif;
  write_enable_q := update_write;

  -- valid bits, a set wins over a clear
  if scan_clear then
    record_valid[clear_index] := false;
  endif;
  if class_write then
    record_valid[write_target] := true;
  endif;

  -- scan control
  if tick_pulse then
    scan_found := false;
    scan_written := class_write;
  else
    scan_found := scan_found | scan_hit;
    scan_written := scan_written | class_write;
  endif;
  scan_end := scan_end_next;

  if tick_pulse then
    scan_active := true;
    scan_phase := SCAN_BEFORE;
  elsif issue_scan_now then
    if scan_last then
      scan_active := false;
      undefine scan_phase;
    elsif scan_phase = SCAN_BEFORE & read_next = 0 then
      scan_phase := SCAN_RECORD_1;
    elsif scan_phase = SCAN_RECORD_1 then
      scan_phase := SCAN_AFTER;
    endif;
  endif;

  -- Scan flags are only read inside a scan.
  if scan_idle() then
    scan_found := false;
    scan_written := false;
  endif;

  busy_flag := busy_next;
  tick_pulse := tick_q;
  tick_q := tick_input;
  nav_q := nav_input;

  -- --------------------------------------------------------------------------
  -- Time moves on a tick or a load
  -- --------------------------------------------------------------------------

  if shift != 0 then
    for index : RecordIndex do
      shift_time(memory[index], shift);
      shift_time(reference[index], shift);
    endfor;
    shift_time(read_data, shift);
    if write_address_q != OTHER_ADDRESS then
      shift_time(write_data_q, shift);
    endif;
    if history_address != OTHER_ADDRESS then
      shift_time(history_data, shift);
    endif;
    shift_time(scan_stage2.data, shift);
    shift_stage(stage_a, shift);
    shift_stage(stage_b, shift);
    shift_stage(stage_c, shift);
    shift_stage(stage_d, shift);
    for index : 0..QUEUE_DEPTH-1 do
      if index < queue_count & queue[index].kind = CLASS_UPDATE then
        shift_time(queue[index].expiry, shift);
      endif;
    endfor;
  endif;

  if shift = 1 & !load_taken then
    for index : RecordIndex do
      if !reference_active(index) then
        reference_valid[index] := false;
        undefine reference[index];
      endif;
    endfor;
    for index : 0..QUEUE_DEPTH-1 do
      if index < queue_count then
        queue[index].aged := true;
      endif;
    endfor;
    if stage_a.full then stage_a.update.aged := true; endif;
    if stage_b.full then stage_b.update.aged := true; endif;
    if stage_c.full then stage_c.update.aged := true; endif;
    if stage_d.full then stage_d.update.aged := true; endif;
  endif;

  -- --------------------------------------------------------------------------
  -- Values of invalid records are not used
  -- --------------------------------------------------------------------------

  for index : RecordIndex do
    if !record_valid[index] then
      undefine memory[index];
      if write_address_q = index then
        undefine write_data_q;
      endif;
      if history_address = index then
        undefine history_data;
      endif;
    endif;
  endfor;
end;
endruleset;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "busy while a record is active or a class update is pending"
  busy_flag | !(class_pending() | record_active(0) | record_active(1));

-- A valid record is at most one tick behind now, which keeps every compare
-- inside half the range of the counter.
invariant "valid records stay inside the compare range"
  forall index : RecordIndex do
    !record_valid[index]
    | record_value(index) <= MAX_DURATION
    | record_value(index) = TIME_MOD - 1
  endforall;

invariant "records equal in-order updates once the class is idle"
  class_pending()
  | forall expiry : Time do
      active_count(true, expiry) = active_count(false, expiry)
    endforall;

liveness "updates and scan can drain"
  !class_pending() & queue_count = 0 & scan_idle();
