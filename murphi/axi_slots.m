-- SIZES
const
  SLOTS: 2;
  BURSTS: 2;                      -- read bursts outstanding, at most
  BEATS: 3;                       -- record length in beats, at most
  SKID: 2;                        -- R beats waiting for the buffer port
  PROGRESS_CHECK: true;

type
  slot_t: 0..SLOTS-1;
  beat_t: 0..BEATS-1;
  length_t: 1..BEATS;
  written_t: 0..BEATS;
  record_t: 0..2*SLOTS-1;         -- allocation number, checker only
  burst_count_t: 0..2;
  total_t: 0..2*SLOTS;
  skid_count_t: 0..SKID;
  skid_place_t: 0..SKID-1;

  state_t: enum {FREE, FETCHING, COMPLETE};

  slot_state_t: record
    state: state_t;
    length: length_t;
    first: length_t;              -- beats before the 4 KB boundary
    number: record_t;
    loaded: burst_count_t;        -- bursts put on the AR channel
    outstanding: burst_count_t;   -- bursts accepted whose last beat has not arrived
    written: written_t;
  end;

  burst_t: record
    number: record_t;
    next_beat: beat_t;
    last_beat: beat_t;
  end;

  beat_data_t: record
    id: slot_t;
    number: record_t;
    beat: beat_t;
    last: boolean;
  end;

  row_t: record
    number: record_t;
    beat: beat_t;
  end;

var
  -- FETCH SCHEDULER
  slot: array [slot_t] of slot_state_t;
  allocate_slot: slot_t;
  next_record: record_t;
  address_slot: slot_t;

  -- AR CHANNEL
  ar_valid: boolean;
  ar_id: slot_t;
  ar_burst: burst_t;

  -- INTERCONNECT, ONE BURST QUEUE PER ID
  bursts: array [slot_t] of array [0..1] of burst_t;
  burst_count: array [slot_t] of burst_count_t;

  -- R CHANNEL AND SKID
  r_valid: boolean;
  r_beat: beat_data_t;
  r_ready: boolean;
  skid: array [skid_place_t] of beat_data_t;
  skid_count: skid_count_t;

  -- BUFFER AND DRAIN
  buffer: array [slot_t] of array [beat_t] of row_t;
  draining: boolean;
  drain_slot: slot_t;
  drain_beat: beat_t;

  -- CHECKER STATE
  expected_record: record_t;
  progress: boolean;

-- FUNCTIONS
function bursts_of(s: slot_t): burst_count_t;
begin
  if slot[s].first = slot[s].length then
    return 1;
  endif;
  return 2;
end;

function outstanding_total(): total_t;
var
  total: total_t;
begin
  total := 0;
  for s: slot_t do
    if slot[s].state = FETCHING then
      total := total + slot[s].outstanding;
    endif;
  end;
  return total;
end;

procedure free_slot(s: slot_t);
begin
  undefine slot[s];
  slot[s].state := FREE;
end;

-- INITIAL STATE
startstate "reset"
begin
  for s: slot_t do
    free_slot(s);
    undefine bursts[s];
    burst_count[s] := 0;
    undefine buffer[s];
  end;
  allocate_slot := 0;
  next_record := 0;
  address_slot := 0;
  ar_valid := false;
  undefine ar_id;
  undefine ar_burst;
  r_valid := false;
  undefine r_beat;
  r_ready := true;
  undefine skid;
  skid_count := 0;
  draining := false;
  drain_slot := 0;
  undefine drain_beat;
  expected_record := 0;
  progress := false;
end;

-- ONE CORE CYCLE
-- Inputs: a record offered by the reader (length 0 for none) and where it
-- crosses 4 KB, AR_READY, the ID whose next beat the interconnect presents
-- (SLOTS for none) and a drain read refused by the output stage.
ruleset length: 0..BEATS; first: 1..BEATS; ar_ready: boolean; present: 0..SLOTS; stall: boolean do
  rule "clock"
    first <= length | (length = 0 & first = 1)
  ==>
  var
    accepted: boolean;
    filled: boolean;
    drain_port: boolean;
    freed: boolean;
    was_free: boolean;
    loadable: boolean;
    incoming: beat_data_t;
  begin
    if PROGRESS_CHECK then
      progress := false;
    endif;
    was_free := slot[allocate_slot].state = FREE;

    -- R BEAT INTO THE SKID
    accepted := r_valid & r_ready;
    if accepted then
      incoming := r_beat;
      if slot[incoming.id].state != FETCHING then
        error "R beat for an ID with no slot being fetched";
      endif;
      if slot[incoming.id].outstanding = 0 then
        error "R beat for an ID with no outstanding burst";
      endif;
      if incoming.last then
        slot[incoming.id].outstanding := slot[incoming.id].outstanding - 1;
      endif;
      r_valid := false;
      undefine r_beat;
    endif;

    -- BUFFER PORT: A DRAIN BURST KEEPS IT TO ITS LAST READ
    drain_port := draining | slot[drain_slot].state = COMPLETE;
    filled := false;
    freed := false;
    if drain_port then
      if !draining then
        draining := true;
        drain_beat := 0;
      endif;
      if !stall then
        alias row: buffer[drain_slot][drain_beat] do
          assert !isundefined(row.number) "drain read a row never written";
          assert row.number = expected_record "record drained out of allocation order";
          assert row.beat = drain_beat "beat drained out of order";
          undefine row;
        end;
        if PROGRESS_CHECK then
          progress := true;
        endif;
        if drain_beat = slot[drain_slot].length - 1 then
          free_slot(drain_slot);
          freed := true;
          draining := false;
          undefine drain_beat;
          drain_slot := (drain_slot + 1) % SLOTS;
          expected_record := (expected_record + 1) % (2 * SLOTS);
        else
          drain_beat := drain_beat + 1;
        endif;
      endif;
    elsif skid_count > 0 then
      filled := true;
      alias beat: skid[0] do
        alias owner: slot[beat.id] do
          assert owner.state = FETCHING "fill for a slot not being fetched";
          assert beat.number = owner.number "beat of another record in the slot";
          assert beat.beat = owner.written "beat written out of order";
          assert isundefined(buffer[beat.id][owner.written].number) "row overwritten before it was drained";
          buffer[beat.id][owner.written].number := beat.number;
          buffer[beat.id][owner.written].beat := beat.beat;
          owner.written := owner.written + 1;
          if owner.written = owner.length then
            assert owner.outstanding = 0 "slot complete with a burst outstanding";
            owner.state := COMPLETE;
          endif;
        end;
      end;
    endif;

    -- SKID SHIFT AND R_READY
    if filled then
      for i: skid_place_t do
        if i + 1 < skid_count then
          skid[i] := skid[i + 1];
        endif;
      end;
      undefine skid[skid_count - 1];
      skid_count := skid_count - 1;
    endif;
    if accepted then
      assert skid_count < SKID "R beat accepted into a full skid";
      skid[skid_count] := incoming;
      skid_count := skid_count + 1;
    endif;
    -- R_READY is registered, so one more beat can arrive after it falls
    r_ready := skid_count < SKID;

    -- AR HANDSHAKE
    if ar_valid & ar_ready then
      assert burst_count[ar_id] < 2 "third burst for one ID";
      bursts[ar_id][burst_count[ar_id]] := ar_burst;
      burst_count[ar_id] := burst_count[ar_id] + 1;
      slot[ar_id].outstanding := slot[ar_id].outstanding + 1;
      ar_valid := false;
      undefine ar_id;
      undefine ar_burst;
    endif;

    -- NEXT BURST ONTO AR, IN ALLOCATION ORDER
    if !ar_valid & outstanding_total() < BURSTS then
      alias owner: slot[address_slot] do
        loadable := owner.state = FETCHING;
        if loadable then
          loadable := owner.loaded < bursts_of(address_slot);
        endif;
        if loadable then
          ar_valid := true;
          ar_id := address_slot;
          ar_burst.number := owner.number;
          if owner.loaded = 0 then
            ar_burst.next_beat := 0;
            ar_burst.last_beat := owner.first - 1;
          else
            ar_burst.next_beat := owner.first;
            ar_burst.last_beat := owner.length - 1;
          endif;
          owner.loaded := owner.loaded + 1;
          if owner.loaded = bursts_of(address_slot) then
            address_slot := (address_slot + 1) % SLOTS;
          endif;
        endif;
      end;
    endif;

    -- INTERCONNECT PRESENTS A BEAT
    -- Beats of one ID come in burst order. R_VALID, once high, holds its beat.
    if !r_valid & present < SLOTS then
      if burst_count[present] > 0 then
        alias head: bursts[present][0] do
          r_valid := true;
          r_beat.id := present;
          r_beat.number := head.number;
          r_beat.beat := head.next_beat;
          r_beat.last := head.next_beat = head.last_beat;
          if head.next_beat = head.last_beat then
            bursts[present][0] := bursts[present][1];
            undefine bursts[present][1];
            burst_count[present] := burst_count[present] - 1;
          else
            head.next_beat := head.next_beat + 1;
          endif;
        end;
      endif;
    endif;

    -- SLOT ALLOCATION
    if length > 0 & was_free then
      alias owner: slot[allocate_slot] do
        owner.state := FETCHING;
        owner.length := length;
        owner.first := first;
        owner.number := next_record;
        owner.loaded := 0;
        owner.outstanding := 0;
        owner.written := 0;
      end;
      allocate_slot := (allocate_slot + 1) % SLOTS;
      next_record := (next_record + 1) % (2 * SLOTS);
    endif;
  end;
end;

-- PROPERTIES
invariant "outstanding bursts within the limit"
  outstanding_total() <= BURSTS;

invariant "slots in use are allocated in order"
  forall s: slot_t do
    slot[s].state = FREE
    | (slot[s].number + 2 * SLOTS - expected_record) % (2 * SLOTS)
      = (s + SLOTS - drain_slot) % SLOTS
  end;

liveness "records drain" !PROGRESS_CHECK | progress;
