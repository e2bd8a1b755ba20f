-- SIZES
const
  ENGINES: 2;
  OFFER_MASKS: 4;                 -- 2 ^ ENGINES
  BANKS: 2;
  ROWS: 2;
  MACROBLOCKS: 3;                 -- picture size, at most BANKS * ROWS
  QUEUE_DEPTH: 1;
  PICTURES: 4;                    -- picture number modulo
  AHEAD: 3;                       -- engines stay fewer than AHEAD pictures ahead
  WINDOW: 2;                      -- slice table slots for each picture parity
  REVISION_A1: false;
  SKIP_COMMAND: true;             -- software skips a stalled reader
  SLICE_LOSS: true;               -- a slice can be lost
  PROGRESS_CHECK: false;

type
  engine_t: 0..ENGINES-1;
  mask_t: 0..OFFER_MASKS-1;
  bank_t: 0..BANKS-1;
  row_t: 0..ROWS-1;
  mb_t: 0..MACROBLOCKS-1;
  address_t: 0..BANKS*ROWS-1;
  length_t: 1..MACROBLOCKS;
  picture_t: 0..PICTURES-1;       -- picture number minus the reader's, modulo PICTURES
  slice_t: 0..MACROBLOCKS-1;
  low_t: 0..WINDOW-1;
  slot_t: 0..2*WINDOW-1;
  count_t: 0..QUEUE_DEPTH;
  place_t: 0..QUEUE_DEPTH-1;
  offset_t: AHEAD-PICTURES-1..AHEAD;
  rotation_t: 0..3;
  wait_t: 0..4;

  -- abandoned marks a descriptor of a skipped picture, for the checker only
  descriptor_t: record
    picture: picture_t;
    mb_addr: mb_t;
    slice: slice_t;
    abandoned: boolean;
  end;

  -- A FILED entry was written by a descriptor. An ABSENT entry was written by
  -- the initialization or the skip sweep and carries only its picture bit.
  kind_t: enum {FILED, ABSENT};
  entry_t: record
    kind: kind_t;
    picture: picture_t;
    mb_addr: address_t;
    slice_low: low_t;
  end;

  queue_t: record
    count: count_t;
    entries: array [place_t] of descriptor_t;
  end;

  stage_t: record
    valid: boolean;
    descriptor: descriptor_t;
  end;

  engine_state_t: record
    busy: boolean;
    picture: picture_t;
    slice: slice_t;
    next_mb: mb_t;
    last_mb: mb_t;
    abandoned: boolean;
  end;

  mode_t: enum {INIT, RUN, SWEEP};
  poll_t: enum {POLL_ISSUE, POLL_ACCESS, POLL_DATA, POLL_HOLD};
  class_t: enum {EMPTY, WAIT, REQUEST, DROP};

var
  -- READER
  mode: mode_t;
  init_row: row_t;
  position: mb_t;
  reader_slice: slice_t;
  poll: poll_t;
  poll_present: boolean;
  poll_slice_low: low_t;
  stalled: boolean;               -- STATUS.STALLED, set on the first absent poll

  -- MAP AND SLICE TABLE
  map: array [bank_t] of array [row_t] of entry_t;
  slice_table: array [slot_t] of slice_t;

  -- FILING PIPELINE
  queue: array [engine_t] of queue_t;
  issue: array [engine_t] of stage_t;
  bank_register: array [bank_t] of stage_t;
  refused: array [engine_t] of boolean;
  rotation: rotation_t;
  waited: array [engine_t] of wait_t;

  -- ENGINES AND SOFTWARE
  engine: array [engine_t] of engine_state_t;
  dispatch_offset: offset_t;      -- picture being handed out
  dispatch_mb: mb_t;
  dispatch_slice: slice_t;
  dispatch_abandoned: boolean;
  skip_pending: boolean;
  skip_picture: picture_t;         -- as named by software
  lost_picture: -1..AHEAD;        -- picture with a lost slice, -1 for none

  -- CHECKER STATE
  progress: boolean;
  behind: boolean;

-- FUNCTIONS
function bank_of(mb_addr: address_t): bank_t;
begin
  return mb_addr % BANKS;
end;

function row_of(mb_addr: address_t): row_t;
begin
  return mb_addr / BANKS;
end;

-- Slot {picture[0], slice low bits}, with the picture bit taken relative to
-- the reader's picture bit.
function slot_of(picture: picture_t; slice: slice_t): slot_t;
begin
  return (picture % 2) * WINDOW + slice % WINDOW;
end;

function offered(mask: mask_t; e: engine_t): boolean;
var
  m: mask_t;
begin
  m := mask;
  for i: engine_t do
    if i < e then
      m := m / 2;
    endif;
  end;
  return m % 2 = 1;
end;

function earlier(picture: picture_t): picture_t;
begin
  return (picture + PICTURES - 1) % PICTURES;
end;

-- An entry is still needed until the reader has read it as present.
function needed(old: entry_t; mb_addr: address_t; skipping: boolean): boolean;
begin
  if isundefined(old.kind) then
    return false;
  endif;
  if old.kind != FILED then
    return false;
  endif;
  if old.picture = 0 then
    if mode = RUN & mb_addr = position & poll != POLL_ISSUE & poll_present then
      return false;
    endif;
    return mb_addr >= position & !skipping;
  endif;
  return old.picture < AHEAD;
end;

procedure write_entry(mb_addr: address_t; value: entry_t; skipping: boolean);
begin
  if needed(map[bank_of(mb_addr)][row_of(mb_addr)], mb_addr, skipping) then
    error "entry overwritten while the reader still needs it";
  endif;
  map[bank_of(mb_addr)][row_of(mb_addr)] := value;
end;

function filed_entry(d: descriptor_t): entry_t;
var
  value: entry_t;
begin
  value.kind := FILED;
  value.picture := d.picture;
  value.mb_addr := d.mb_addr;
  value.slice_low := d.slice % WINDOW;
  return value;
end;

function absent_entry(picture: picture_t; mb_addr: address_t): entry_t;
var
  value: entry_t;
begin
  undefine value;
  value.kind := ABSENT;
  value.picture := picture;
  value.mb_addr := mb_addr;
  return value;
end;

procedure clear_stage(var stage: stage_t);
begin
  stage.valid := false;
  undefine stage.descriptor;
end;

procedure clear_engine(var state: engine_state_t);
begin
  state.busy := false;
  undefine state.picture;
  undefine state.slice;
  undefine state.next_mb;
  undefine state.last_mb;
  undefine state.abandoned;
end;

-- Picture numbers AHEAD to PICTURES - 1 stand for pictures behind the
-- reader. Leaving a picture while the unit or an engine still holds one that
-- is already the furthest behind would wrap it to a picture ahead, which the
-- engine rules exclude.
function holds_behind(): boolean;
begin
  if dispatch_offset <= AHEAD - PICTURES then
    return true;
  endif;
  for e: engine_t do
    if engine[e].busy & engine[e].picture = AHEAD then
      return true;
    endif;
    for i: place_t do
      if i < queue[e].count & queue[e].entries[i].picture = AHEAD then
        return true;
      endif;
    end;
    if issue[e].valid & issue[e].descriptor.picture = AHEAD then
      return true;
    endif;
  end;
  for b: bank_t do
    if bank_register[b].valid & bank_register[b].descriptor.picture = AHEAD then
      return true;
    endif;
  end;
  return false;
end;

-- Every descriptor of the reader's picture, sent or not, is abandoned by a
-- skip.
procedure abandon_picture();
begin
  if dispatch_offset = 0 then
    dispatch_abandoned := true;
  endif;
  for e: engine_t do
    if engine[e].busy & engine[e].picture = 0 then
      engine[e].abandoned := true;
    endif;
    for i: place_t do
      if i < queue[e].count & queue[e].entries[i].picture = 0 then
        queue[e].entries[i].abandoned := true;
      endif;
    end;
    if issue[e].valid & issue[e].descriptor.picture = 0 then
      issue[e].descriptor.abandoned := true;
    endif;
  end;
  for b: bank_t do
    if bank_register[b].valid & bank_register[b].descriptor.picture = 0 then
      bank_register[b].descriptor.abandoned := true;
    endif;
  end;
end;

-- Moving the reader renumbers every picture by one, which also swaps the
-- two halves of the slice table. The half of the picture left behind and the
-- fields of its entries other than the picture bit are forgotten, since the
-- unit never reads them again.
procedure next_picture();
var
  table: array [slot_t] of slice_t;
begin
  behind := behind | holds_behind();
  position := 0;
  reader_slice := 0;
  if dispatch_offset > AHEAD - PICTURES - 1 then
    dispatch_offset := dispatch_offset - 1;
  endif;
  if lost_picture >= 0 then
    lost_picture := lost_picture - 1;
  endif;
  for e: engine_t do
    if engine[e].busy then
      engine[e].picture := earlier(engine[e].picture);
    endif;
    for i: place_t do
      if i < queue[e].count then
        queue[e].entries[i].picture := earlier(queue[e].entries[i].picture);
      endif;
    end;
    if issue[e].valid then
      issue[e].descriptor.picture := earlier(issue[e].descriptor.picture);
    endif;
  end;
  for b: bank_t do
    if bank_register[b].valid then
      bank_register[b].descriptor.picture := earlier(bank_register[b].descriptor.picture);
    endif;
    for r: row_t do
      if b + BANKS * r < MACROBLOCKS & !isundefined(map[b][r].kind) then
        if map[b][r].picture = 0 then
          map[b][r] := absent_entry(PICTURES - 1, b + BANKS * r);
        else
          map[b][r].picture := earlier(map[b][r].picture);
        endif;
      endif;
    end;
  end;
  for s: slot_t do
    if s < WINDOW & !isundefined(slice_table[s + WINDOW]) then
      table[s] := slice_table[s + WINDOW];
    else
      undefine table[s];
    endif;
  end;
  slice_table := table;
end;

-- INITIAL STATE
startstate "power up"
begin
  mode := INIT;
  init_row := 0;
  undefine position;
  undefine reader_slice;
  undefine poll;
  undefine poll_present;
  undefine poll_slice_low;
  stalled := false;
  undefine map;
  undefine slice_table;
  for e: engine_t do
    queue[e].count := 0;
    undefine queue[e].entries;
    clear_stage(issue[e]);
    refused[e] := false;
    waited[e] := 0;
    clear_engine(engine[e]);
  end;
  for b: bank_t do
    clear_stage(bank_register[b]);
  end;
  rotation := 0;
  dispatch_offset := 0;
  dispatch_mb := 0;
  dispatch_slice := 0;
  dispatch_abandoned := false;
  skip_pending := false;
  undefine skip_picture;
  lost_picture := -1;
  progress := false;
  behind := false;
end;

-- ENGINES
procedure dispatch(length: length_t);
begin
  if dispatch_mb + length = MACROBLOCKS then
    dispatch_offset := dispatch_offset + 1;
    dispatch_mb := 0;
    dispatch_slice := 0;
    dispatch_abandoned := dispatch_offset < 0 | (dispatch_offset = 0 & mode = SWEEP);
  else
    dispatch_mb := dispatch_mb + length;
    dispatch_slice := dispatch_slice + 1;
  endif;
end;

ruleset e: engine_t; length: length_t do
  rule "engine takes the next slice"
    !engine[e].busy & dispatch_offset <= AHEAD - 1 & dispatch_offset > AHEAD - PICTURES - 1
    & dispatch_mb + length <= MACROBLOCKS
  ==>
  begin
    engine[e].busy := true;
    engine[e].abandoned := dispatch_abandoned;
    engine[e].picture := (PICTURES + dispatch_offset) % PICTURES;
    engine[e].slice := dispatch_slice;
    engine[e].next_mb := dispatch_mb;
    engine[e].last_mb := dispatch_mb + length - 1;
    dispatch(length);
  end;
end;

-- One lost slice at a time among the pictures still ahead of the reader
ruleset length: length_t do
  rule "a slice is lost"
    SLICE_LOSS & lost_picture = -1 & dispatch_offset <= AHEAD - 1 & dispatch_offset >= 0
    & dispatch_mb + length <= MACROBLOCKS
  ==>
  begin
    lost_picture := dispatch_offset;
    dispatch(length);
  end;
end;

-- SOFTWARE
-- Software skips a stalled reader and names the picture it read in STATUS,
-- which can lag by one.
ruleset lag: 0..1 do
  rule "software writes SKIP"
    SKIP_COMMAND & !skip_pending & mode = RUN & stalled
  ==>
  begin
    skip_pending := true;
    skip_picture := (PICTURES - lag) % PICTURES;
  end;
end;

-- ONE CORE CYCLE
ruleset offer: mask_t; ready: boolean do
  rule "clock"
    true
  ==>
  var
    accepted: boolean;
    skipping: boolean;
    class: array [engine_t] of class_t;
    head: array [engine_t] of descriptor_t;
    granted: array [engine_t] of boolean;
    popped: array [engine_t] of boolean;
    dropped: boolean;
    blocked: boolean;
    winners: 0..ENGINES;
    port_busy: array [bank_t] of boolean;
    next_issue: array [engine_t] of stage_t;
    next_bank: array [bank_t] of stage_t;
    d: picture_t;
    write_slot: slot_t;
    hand_off: boolean;
    advance: boolean;
    advance_skipped: boolean;
    start_count: count_t;
  begin
    if PROGRESS_CHECK then
      progress := false;
    endif;
    hand_off := false;
    advance := false;
    advance_skipped := false;

    -- SKIP COMMAND TAKEN
    accepted := false;
    if skip_pending then
      accepted := mode = RUN & skip_picture = 0;
      assert accepted -> skip_picture = 0 "skipped a picture that software did not name";
      skip_pending := false;
      undefine skip_picture;
      if accepted then
        abandon_picture();
      endif;
    endif;
    skipping := mode = SWEEP | accepted;

    -- HEAD CLASSIFICATION
    for e: engine_t do
      undefine head[e];
      if queue[e].count = 0 then
        class[e] := EMPTY;
      else
        head[e] := queue[e].entries[0];
        d := head[e].picture;
        if mode = INIT then
          class[e] := WAIT;
        elsif d = 0 & skipping then
          class[e] := DROP;
        elsif d = 0 & head[e].mb_addr < position then
          class[e] := DROP;
        elsif d = 0 & head[e].slice < reader_slice + WINDOW then
          class[e] := REQUEST;
        elsif d = 1 & head[e].mb_addr < position & head[e].slice < WINDOW then
          class[e] := REQUEST;
        elsif d < AHEAD then
          class[e] := WAIT;
        else
          class[e] := DROP;
        endif;
      endif;
    end;

    -- ONE DROP A CYCLE
    dropped := false;
    for e: engine_t do
      popped[e] := false;
      if class[e] != EMPTY then
        assert head[e].abandoned -> class[e] = DROP "head of an abandoned picture kept";
      endif;
      if class[e] = DROP & !dropped then
        dropped := true;
        popped[e] := true;
        assert head[e].abandoned "dropped a head of a picture that is not abandoned";
      endif;
    end;

    -- BANK ARBITERS
    for e: engine_t do
      granted[e] := false;
      if class[e] = REQUEST then
        blocked := false;
        for f: engine_t do
          if f != e & class[f] = REQUEST
             & bank_of(head[f].mb_addr) = bank_of(head[e].mb_addr) then
            if !REVISION_A1 then
              if f < e then
                blocked := true;
              endif;
            elsif refused[f] & !refused[e] then
              blocked := true;
            elsif refused[f] = refused[e] then
              if refused[e] then
                if (f + 4 - rotation) % 4 < (e + 4 - rotation) % 4 then
                  blocked := true;
                endif;
              elsif f < e then
                blocked := true;
              endif;
            endif;
          endif;
        end;
        granted[e] := !blocked;
      endif;
    end;

    for b: bank_t do
      winners := 0;
      for e: engine_t do
        if granted[e] & bank_of(head[e].mb_addr) = b then
          winners := winners + 1;
        endif;
      end;
      assert winners <= 1 "two grants for one bank";
    end;

    if REVISION_A1 then
      for e: engine_t do
        if class[e] = REQUEST & !granted[e] then
          assert waited[e] < 4 "refused head not granted within four cycles";
          waited[e] := waited[e] + 1;
        else
          waited[e] := 0;
        endif;
        refused[e] := class[e] = REQUEST & !granted[e];
      end;
      rotation := (rotation + 1) % 4;
    endif;

    -- ISSUE AND BANK REGISTERS
    for e: engine_t do
      if granted[e] then
        assert !head[e].abandoned "granted a head of an abandoned picture";
        popped[e] := true;
        next_issue[e].valid := true;
        next_issue[e].descriptor := head[e];
      else
        clear_stage(next_issue[e]);
      endif;
    end;
    for b: bank_t do
      clear_stage(next_bank[b]);
      for e: engine_t do
        if issue[e].valid & bank_of(issue[e].descriptor.mb_addr) = b then
          assert !next_bank[b].valid "two issue registers address one bank";
          next_bank[b] := issue[e];
        endif;
      end;
    end;

    -- FILING WRITES, WHICH WIN EVERY BANK PORT
    for b: bank_t do
      port_busy[b] := bank_register[b].valid;
      if bank_register[b].valid then
        alias written: bank_register[b].descriptor do
          write_entry(written.mb_addr, filed_entry(written), skipping);
          if mode != INIT then
            assert written.picture = 0 | written.picture = 1
              "filing write for a picture other than the reader's or the next";
            assert written.picture = 0 -> (written.mb_addr >= position | skipping)
              "filing write behind the reader";
            assert written.picture = 1 -> written.mb_addr < position
              "next-picture write ahead of the reader";
          endif;
        end;
      endif;
    end;

    -- READER, SWEEP AND INITIALIZATION
    if mode = INIT then
      for b: bank_t do
        if !port_busy[b] then
          write_entry(b + BANKS * init_row, absent_entry(PICTURES - 1, b + BANKS * init_row), false);
        endif;
      end;
      if init_row = ROWS - 1 then
        mode := RUN;
        position := 0;
        reader_slice := 0;
        poll := POLL_ISSUE;
      else
        init_row := init_row + 1;
      endif;

    elsif mode = SWEEP then
      if !port_busy[bank_of(position)] then
        write_entry(position, absent_entry(0, position), true);
        if position = MACROBLOCKS - 1 then
          advance := true;
          advance_skipped := true;
        else
          position := position + 1;
        endif;
      endif;

    elsif accepted then
      -- A poll in flight or an entry not yet taken belongs to P, which
      -- produces no record after the skip.
      mode := SWEEP;
      poll := POLL_ISSUE;
      undefine poll_present;
      undefine poll_slice_low;

    else
      switch poll
      case POLL_ISSUE:
        if !port_busy[bank_of(position)] then
          alias polled: map[bank_of(position)][row_of(position)] do
            assert !isundefined(polled.kind) "reader polled an uninitialized entry";
            poll_present := polled.picture % 2 = 0;
            if poll_present then
              assert polled.kind = FILED "absent marker read as present";
              assert polled.picture = 0 "reader read another picture's entry";
              assert polled.mb_addr = position "reader read another macroblock's entry";
              poll_slice_low := polled.slice_low;
            endif;
          end;
          poll := POLL_ACCESS;
        endif;
      case POLL_ACCESS:
        poll := POLL_DATA;
      case POLL_DATA:
        if !poll_present then
          poll := POLL_ISSUE;
          undefine poll_present;
          if SKIP_COMMAND then
            stalled := true;
          endif;
        elsif ready then
          hand_off := true;
        else
          poll := POLL_HOLD;
        endif;
      case POLL_HOLD:
        if ready then
          hand_off := true;
        endif;
      endswitch;
    endif;

    -- HAND-OFF TO THE FETCH SCHEDULER
    -- The reader counts S, which moves on when the slot changes, since the
    -- entry holds only the slice's low bits.
    if hand_off then
      stalled := false;
      if poll_slice_low != reader_slice % WINDOW then
        -- slot of the finished slice, dead until slice S + WINDOW arrives
        undefine slice_table[slot_of(0, reader_slice)];
        reader_slice := reader_slice + 1;
      endif;
      assert !isundefined(slice_table[slot_of(0, reader_slice)]) "slice table slot never written";
      assert slice_table[slot_of(0, reader_slice)] = reader_slice "slice table slot holds another slice";
      if PROGRESS_CHECK then
        progress := true;
      endif;
      poll := POLL_ISSUE;
      undefine poll_present;
      undefine poll_slice_low;
      -- only the picture bit of a taken entry is read again
      map[bank_of(position)][row_of(position)] := absent_entry(0, position);
      if position = MACROBLOCKS - 1 then
        advance := true;
      else
        position := position + 1;
      endif;
    endif;

    -- SLICE TABLE WRITES AT GRANT
    for e: engine_t do
      if granted[e] then
        write_slot := slot_of(head[e].picture, head[e].slice);
        for f: engine_t do
          if f < e & granted[f] & slot_of(head[f].picture, head[f].slice) = write_slot then
            assert head[f].slice = head[e].slice "two slices written into one slot";
          endif;
        end;
        slice_table[write_slot] := head[e].slice;
      endif;
    end;

    -- QUEUES: POP, THEN ACCEPT
    for e: engine_t do
      start_count := queue[e].count;
      if popped[e] then
        for i: place_t do
          if i + 1 < queue[e].count then
            queue[e].entries[i] := queue[e].entries[i + 1];
          endif;
        end;
        undefine queue[e].entries[queue[e].count - 1];
        queue[e].count := queue[e].count - 1;
      endif;
      if offered(offer, e) & engine[e].busy & mode != INIT & start_count < QUEUE_DEPTH then
        queue[e].entries[queue[e].count].picture := engine[e].picture;
        queue[e].entries[queue[e].count].mb_addr := engine[e].next_mb;
        queue[e].entries[queue[e].count].slice := engine[e].slice;
        queue[e].entries[queue[e].count].abandoned := engine[e].abandoned;
        queue[e].count := queue[e].count + 1;
        if engine[e].next_mb = engine[e].last_mb then
          clear_engine(engine[e]);
        else
          engine[e].next_mb := engine[e].next_mb + 1;
        endif;
      endif;
    end;

    -- PIPELINE REGISTERS
    issue := next_issue;
    bank_register := next_bank;

    -- READER MOVES TO THE NEXT PICTURE
    if advance then
      stalled := false;
      if advance_skipped then
        mode := RUN;
        poll := POLL_ISSUE;
      endif;
      next_picture();
    endif;
  end;
end;

-- PROPERTIES
assume "engines stay within the picture window" !behind;

invariant "every entry rewritten once per picture"
  mode = INIT | forall b: bank_t do forall r: row_t do
    (b + BANKS * r >= MACROBLOCKS | map[b][r].picture != 2)
  end end;

invariant "next-picture entries only behind the reader"
  mode = INIT | forall b: bank_t do forall r: row_t do
    (b + BANKS * r >= MACROBLOCKS | map[b][r].picture != 1 | b + BANKS * r < position)
  end end;

liveness "reader hands off entries" !PROGRESS_CHECK | progress;
