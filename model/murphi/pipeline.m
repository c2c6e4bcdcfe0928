-- ===========================================================================
-- pipeline.m  Writer, window, banks and framer, cycle by cycle
-- ===========================================================================

-- ---------------------------------------------------------------------------
-- Sizes
-- ---------------------------------------------------------------------------

-- Two banks with one word per slot, and a lookup reads one of them, so two
-- lookups collide when they name the same bank. Frames are cut to two
-- crossings of one strip cluster each. The crossbar and lane stages are
-- folded into the SRAM edge, where results reach the framer. One FIFO place
-- is enough to bring the writer a full ring ahead of done_seq.

const
  RING              : 2;
  SEQ_MOD           : 4;
  BANKS             : 2;
  MASKS             : 4;
  LANES             : 2;
  WINDOW            : 2;
  FIFO_DEPTH        : 1;
  STRIPS            : 1;
  POSITIONS         : 2;
  PLACES            : 2;
  FRAME_LOOKUPS     : 2;
  STRIP_CHOICES     : 3;

  -- Contract of done_seq, the values below are the specified ones
  DONE_REGISTERED   : true;
  DONE_COUNTS_ISSUE : true;
  DONE_IDLE_CLOSED  : false;

type
  seq_t      : 0..SEQ_MOD-1;
  slot_t     : 0..RING-1;
  bank_t     : 0..BANKS-1;
  mask_t     : 0..MASKS-1;
  lane_t     : 0..LANES-1;
  win_t      : 0..WINDOW-1;
  wcount_t   : 0..WINDOW;
  fifo_t     : 0..FIFO_DEPTH-1;
  fcount_t   : 0..FIFO_DEPTH;
  strip_t    : 0..STRIPS-1;
  scount_t   : 0..STRIPS;
  pos_t      : 0..POSITIONS-1;
  place_t    : 0..PLACES-1;
  fcnt_t     : 0..FRAME_LOOKUPS;
  fbuf_t     : 0..1;
  gen_t      : 0..1;
  input_t    : 0..3;
  choice_t   : 0..STRIP_CHOICES-1;

  wstate_t   : enum { W_IDLE, W_WRITE };
  port_op_t  : enum { A_NONE, A_WRITE, A_CLEAR };
  bstate_t   : enum { B_FREE, B_OPEN, B_CLOSED, B_SENDING };

  crossing_t : record
                 new_frame : boolean;
                 pos       : pos_t;
               end;

  lookup_t   : record
                 valid     : boolean;
                 seq       : seq_t;
                 mask      : mask_t;
                 place     : place_t;
                 fbuf      : fbuf_t;
               end;

  port_a_t   : record
                 op        : port_op_t;
                 slot      : slot_t;
                 gen       : gen_t;
               end;

  cell_t     : record
                 valid     : boolean;
                 gen       : gen_t;
               end;

  buffer_t   : record
                 state     : bstate_t;
                 lookups   : fcnt_t;
                 reported  : fcnt_t;
                 stubs     : array [place_t] of boolean;
                 header    : boolean;
               end;

-- ---------------------------------------------------------------------------
-- State
-- ---------------------------------------------------------------------------

var
  -- cluster FIFO shared by both sides
  fifo         : array [fifo_t] of crossing_t;
  strip_count  : fcount_t;
  pixel_count  : fcount_t;
  last_pos     : pos_t;

  -- pixel writer
  writer_state : wstate_t;
  writer_seq   : seq_t;
  writer_mask  : mask_t;
  closed_seq   : seq_t;
  clear_list   : array [slot_t] of array [bank_t] of boolean;

  -- strip window and issue
  unpack_seq   : seq_t;
  stage        : array [strip_t] of lookup_t;
  stage_count  : scount_t;
  window       : array [win_t] of lookup_t;
  window_count : wcount_t;
  issue_reg    : array [lane_t] of lookup_t;
  done_seq     : seq_t;
  frame_open   : boolean;
  frame_fbuf   : fbuf_t;
  frame_count  : fcnt_t;

  -- banks and lanes
  port_a       : array [bank_t] of port_a_t;
  bank_reg     : array [lane_t] of lookup_t;
  cell         : array [slot_t] of array [bank_t] of cell_t;

  -- framer
  buffer       : array [fbuf_t] of buffer_t;
  alloc_next   : fbuf_t;
  send_next    : fbuf_t;

  -- Copies of writer_opens() and unpacker_takes(), kept to make the
  -- guard cheap. They are functions of the state and add no states.
  can_open     : boolean;
  can_take     : boolean;

  -- reference state, not part of the design
  owner_seq    : array [slot_t] of seq_t;
  owner_wrote  : array [slot_t] of array [bank_t] of boolean;

-- ---------------------------------------------------------------------------
-- Helpers
-- ---------------------------------------------------------------------------

function distance(a : seq_t; b : seq_t) : seq_t;
begin
  return (a + SEQ_MOD - b) % SEQ_MOD;
end;

function slot_of(q : seq_t) : slot_t;
begin
  return q % RING;
end;

function gen_of(q : seq_t) : gen_t;
begin
  return q / RING;
end;

function in_mask(m : mask_t; b : bank_t) : boolean;
begin
  return ((m / (1 << b)) % 2) = 1;
end;

function occupant(s : slot_t) : seq_t;
begin
  return (writer_seq + SEQ_MOD - RING + ((s + RING - slot_of(writer_seq)) % RING)) % SEQ_MOD;
end;

-- Choice 0 is no lookup, 1 and 2 one lookup with that mask
function choice_lookups(c : choice_t) : scount_t;
begin
  if c = 0 then
    return 0;
  else
    return 1;
  endif;
end;

function choice_mask(c : choice_t; k : strip_t) : mask_t;
begin
  return c;
end;

function input_ok(a : input_t) : boolean;
begin
  if a = 0 then
    return true;
  elsif strip_count = FIFO_DEPTH then
    return false;
  elsif a = 3 then
    return !isundefined(last_pos) & last_pos = 0;
  else
    return true;
  endif;
end;

-- Oldest sequence with a lookup that the SRAM has not sampled yet
function done_value() : seq_t;
var best : seq_t;
begin
  if DONE_IDLE_CLOSED then
    best := closed_seq;
  else
    best := unpack_seq;
  endif;
  for k : strip_t do
    if k < stage_count & distance(stage[k].seq, done_seq) < distance(best, done_seq) then
      best := stage[k].seq;
    endif;
  endfor;
  for i : win_t do
    if i < window_count & distance(window[i].seq, done_seq) < distance(best, done_seq) then
      best := window[i].seq;
    endif;
  endfor;
  if DONE_COUNTS_ISSUE then
    for l : lane_t do
      if issue_reg[l].valid & distance(issue_reg[l].seq, done_seq) < distance(best, done_seq) then
        best := issue_reg[l].seq;
      endif;
    endfor;
  endif;
  return best;
end;

function done_seen() : seq_t;
begin
  if DONE_REGISTERED then
    return done_seq;
  else
    return done_value();
  endif;
end;

-- Lookups of q that the SRAM has not sampled, called after the edge
function pending_lookups(q : seq_t) : boolean;
begin
  if distance(unpack_seq, q) = 0 | distance(unpack_seq, q) > RING then
    return true;
  endif;
  for k : strip_t do
    if k < stage_count & stage[k].seq = q then
      return true;
    endif;
  endfor;
  for i : win_t do
    if i < window_count & window[i].seq = q then
      return true;
    endif;
  endfor;
  for l : lane_t do
    if issue_reg[l].valid & issue_reg[l].seq = q
       | bank_reg[l].valid & bank_reg[l].seq = q then
      return true;
    endif;
  endfor;
  return false;
end;

-- The next crossing loads while the current one writes its words
function writer_opens() : boolean;
var next : seq_t;
var s : slot_t;
begin
  if writer_state = W_WRITE then
    next := (writer_seq + 1) % SEQ_MOD;
  else
    next := writer_seq;
  endif;
  s := slot_of(next);
  return pixel_count > 0
         & distance(next, done_seen()) < RING
         & !clear_list[s][0] & !clear_list[s][1];
end;

-- Greedy pass, oldest first, disjoint masks, up to LANES picks
function issue_picks() : array [win_t] of boolean;
var picked : array [win_t] of boolean;
var taken  : array [bank_t] of boolean;
var free   : boolean;
var lanes  : 0..LANES;
begin
  lanes := 0;
  for b : bank_t do
    taken[b] := false;
  endfor;
  for i : win_t do
    picked[i] := false;
    if i < window_count & lanes < LANES then
      free := true;
      for b : bank_t do
        if in_mask(window[i].mask, b) & taken[b] then
          free := false;
        endif;
      endfor;
      if free then
        picked[i] := true;
        lanes := lanes + 1;
        for b : bank_t do
          taken[b] := taken[b] | in_mask(window[i].mask, b);
        endfor;
      endif;
    endif;
  endfor;
  return picked;
end;

function issue_count() : wcount_t;
var picked : array [win_t] of boolean;
var n : wcount_t;
begin
  picked := issue_picks();
  n := 0;
  for i : win_t do
    if picked[i] then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function unpacker_takes() : boolean;
var space : wcount_t;
begin
  if strip_count = 0 | stage_count > 0 & stage_count > WINDOW - window_count + issue_count() then
    return false;
  endif;
  if distance(closed_seq, unpack_seq) = 0 | distance(closed_seq, unpack_seq) > RING then
    return false;
  endif;
  if fifo[0].new_frame & buffer[alloc_next].state != B_FREE then
    return false;
  endif;
  return true;
end;

function sending() : boolean;
begin
  return buffer[0].state = B_SENDING | buffer[1].state = B_SENDING;
end;

-- ---------------------------------------------------------------------------
-- One clock edge
-- ---------------------------------------------------------------------------

-- a      crossing at the FIFO input (0 none, 1 and 2 new frame, 3 same frame)
-- m      banks written by the crossing that the writer loads
-- c      lookups of the strip word that the unpacker takes
-- ready  stub_ready
ruleset a : input_t; m : mask_t; c : choice_t; ready : boolean do
  rule "clock"
    (!ready | sending())
    & (m = 0 | can_open)
    & (c = 0 | can_take)
    & input_ok(a)
  ==>
  var done_next  : seq_t;
  var seen_done  : seq_t;
  var picked     : array [win_t] of boolean;
  var takes      : boolean;
  var opens      : boolean;
  var hit        : array [lane_t] of boolean;
  var match      : boolean;
  var keep       : array [win_t] of lookup_t;
  var kept       : wcount_t;
  var lane       : 0..LANES;
  var q          : seq_t;
  var s          : slot_t;
  var b2         : fbuf_t;
  var x          : crossing_t;
  var n          : scount_t;
  var sent       : 0..2;
  begin

    -- decisions on the registered state
    done_next := done_value();
    seen_done := done_seen();
    picked := issue_picks();
    takes := can_take;
    opens := can_open;

    -- SRAM edge
    for l : lane_t do
      hit[l] := false;
      if bank_reg[l].valid then
        q := bank_reg[l].seq;
        s := slot_of(q);
        for b : bank_t do
          if in_mask(bank_reg[l].mask, b) then
            if port_a[b].op != A_NONE & port_a[b].slot = s then
              error "port A and port B on one word in one cycle";
            endif;
            match := cell[s][b].valid & cell[s][b].gen = gen_of(q);
            if owner_seq[s] != q then
              error "lookup sampled a slot that another crossing holds";
            endif;
            if match != owner_wrote[s][b] then
              error "lookup did not see exactly its own crossing";
            endif;
            hit[l] := hit[l] | match;
          endif;
        endfor;
      endif;
    endfor;
    for b : bank_t do
      if port_a[b].op = A_WRITE then
        cell[port_a[b].slot][b].valid := true;
        cell[port_a[b].slot][b].gen := port_a[b].gen;
      elsif port_a[b].op = A_CLEAR then
        cell[port_a[b].slot][b].valid := false;
        undefine cell[port_a[b].slot][b].gen;
      endif;
    endfor;

    -- framer output
    for f : fbuf_t do
      if buffer[f].state = B_SENDING & ready then
        if !buffer[f].header then
          buffer[f].header := true;
        else
          sent := 0;
          for p : place_t do
            if buffer[f].stubs[p] & sent < 2 then
              buffer[f].stubs[p] := false;
              sent := sent + 1;
            endif;
          endfor;
        endif;
        if buffer[f].header & !buffer[f].stubs[0] & !buffer[f].stubs[1] then
          buffer[f].state := B_FREE;
          undefine buffer[f].lookups;
          undefine buffer[f].reported;
          undefine buffer[f].stubs;
          undefine buffer[f].header;
          send_next := 1 - f;
        endif;
      endif;
    endfor;

    -- framer results
    for l : lane_t do
      if bank_reg[l].valid then
        b2 := bank_reg[l].fbuf;
        if buffer[b2].state != B_OPEN & buffer[b2].state != B_CLOSED then
          error "lookup result for a frame that is no longer open";
        endif;
        buffer[b2].reported := buffer[b2].reported + 1;
        if hit[l] then
          if buffer[b2].stubs[bank_reg[l].place] then
            error "two stubs for one place";
          endif;
          buffer[b2].stubs[bank_reg[l].place] := true;
        endif;
      endif;
    endfor;

    -- frame start of sending, in allocation order
    if buffer[send_next].state = B_CLOSED
       & buffer[send_next].reported = buffer[send_next].lookups then
      buffer[send_next].state := B_SENDING;
      buffer[send_next].header := false;
    endif;

    -- lane pipeline
    for l : lane_t do
      bank_reg[l] := issue_reg[l];
    endfor;

    -- issue, compaction and refill
    lane := 0;
    kept := 0;
    undefine keep;
    for l : lane_t do
      issue_reg[l].valid := false;
      undefine issue_reg[l].seq;
      undefine issue_reg[l].mask;
      undefine issue_reg[l].place;
      undefine issue_reg[l].fbuf;
    endfor;
    for i : win_t do
      if i < window_count then
        if picked[i] then
          issue_reg[lane] := window[i];
          lane := lane + 1;
        else
          keep[kept] := window[i];
          kept := kept + 1;
        endif;
      endif;
    endfor;
    while kept < WINDOW & stage_count > 0 do
      keep[kept] := stage[0];
      kept := kept + 1;
      for k : strip_t do
        if k + 1 < stage_count then
          stage[k] := stage[k + 1];
        endif;
      endfor;
      stage_count := stage_count - 1;
      undefine stage[stage_count];
    end;
    if stage_count = 0 then
      undefine stage;
    endif;
    window := keep;
    window_count := kept;

    -- unpacker
    if takes then
      x := fifo[0];
      for i : fifo_t do
        if i + 1 < strip_count then
          fifo[i] := fifo[i + 1];
        endif;
      endfor;
      strip_count := strip_count - 1;
      undefine fifo[strip_count];

      if x.new_frame then
        if frame_open then
          buffer[frame_fbuf].state := B_CLOSED;
          buffer[frame_fbuf].lookups := frame_count;
        endif;
        buffer[alloc_next].state := B_OPEN;
        buffer[alloc_next].lookups := 0;
        buffer[alloc_next].reported := 0;
        for p : place_t do
          buffer[alloc_next].stubs[p] := false;
        endfor;
        buffer[alloc_next].header := false;
        frame_open := true;
        frame_fbuf := alloc_next;
        frame_count := 0;
        alloc_next := 1 - alloc_next;
      endif;

      n := choice_lookups(c);
      for k : strip_t do
        if k < n then
          stage[k].valid := true;
          stage[k].seq := unpack_seq;
          stage[k].mask := choice_mask(c, k);
          stage[k].place := x.pos * STRIPS + k;
          stage[k].fbuf := frame_fbuf;
        endif;
      endfor;
      stage_count := n;
      frame_count := frame_count + n;
      unpack_seq := (unpack_seq + 1) % SEQ_MOD;
    endif;

    -- pixel writer and clears
    for b : bank_t do
      port_a[b].op := A_NONE;
      undefine port_a[b].slot;
      undefine port_a[b].gen;
    endfor;
    if writer_state = W_WRITE then
      s := slot_of(writer_seq);
      for b : bank_t do
        if in_mask(writer_mask, b) then
          port_a[b].op := A_WRITE;
          port_a[b].slot := s;
          port_a[b].gen := gen_of(writer_seq);
          owner_wrote[s][b] := true;
        endif;
        clear_list[s][b] := in_mask(writer_mask, b);
      endfor;
      writer_seq := (writer_seq + 1) % SEQ_MOD;
      closed_seq := writer_seq;
      writer_state := W_IDLE;
      undefine writer_mask;
    endif;

    -- Clears use the banks that the writer leaves idle in this cycle
    for b : bank_t do
      if port_a[b].op = A_NONE then
        for t : slot_t do
          if port_a[b].op = A_NONE & clear_list[t][b]
             & distance(seen_done, occupant(t)) >= 1
             & distance(seen_done, occupant(t)) <= RING then
            if pending_lookups(occupant(t)) then
              error "clear while lookups of the occupant are pending";
            endif;
            port_a[b].op := A_CLEAR;
            port_a[b].slot := t;
            clear_list[t][b] := false;
          endif;
        endfor;
      endif;
    endfor;

    if opens then
      s := slot_of(writer_seq);
      if !isundefined(owner_seq[s]) then
        if pending_lookups(owner_seq[s]) then
          error "slot opened while lookups of its occupant are pending";
        endif;
      endif;
      pixel_count := pixel_count - 1;
      writer_state := W_WRITE;
      writer_mask := m;
      owner_seq[s] := writer_seq;
      for b : bank_t do
        owner_wrote[s][b] := false;
      endfor;
    endif;

    -- done_seq register
    done_seq := done_next;

    -- bunch side
    if a != 0 then
      fifo[strip_count].new_frame := a != 3;
      if a = 1 then
        fifo[strip_count].pos := 0;
      else
        fifo[strip_count].pos := 1;
      endif;
      last_pos := fifo[strip_count].pos;
      strip_count := strip_count + 1;
      pixel_count := pixel_count + 1;
    endif;

    can_open := writer_opens();
    can_take := unpacker_takes();
  end;
endruleset;

-- ---------------------------------------------------------------------------
-- Reset
-- ---------------------------------------------------------------------------

startstate "banks cleared"
begin
  undefine fifo;
  strip_count := 0;
  pixel_count := 0;
  undefine last_pos;

  writer_state := W_IDLE;
  writer_seq := 0;
  undefine writer_mask;
  closed_seq := 0;
  for s : slot_t do
    for b : bank_t do
      clear_list[s][b] := false;
      cell[s][b].valid := false;
      undefine cell[s][b].gen;
      owner_wrote[s][b] := false;
    endfor;
    undefine owner_seq[s];
  endfor;

  unpack_seq := 0;
  undefine stage;
  stage_count := 0;
  undefine window;
  window_count := 0;
  done_seq := 0;
  frame_open := false;
  undefine frame_fbuf;
  undefine frame_count;

  for l : lane_t do
    issue_reg[l].valid := false;
    undefine issue_reg[l].seq;
    undefine issue_reg[l].mask;
    undefine issue_reg[l].place;
    undefine issue_reg[l].fbuf;
    bank_reg[l] := issue_reg[l];
  endfor;
  for b : bank_t do
    port_a[b].op := A_NONE;
    undefine port_a[b].slot;
    undefine port_a[b].gen;
  endfor;

  for f : fbuf_t do
    buffer[f].state := B_FREE;
    undefine buffer[f].lookups;
    undefine buffer[f].reported;
    undefine buffer[f].stubs;
    undefine buffer[f].header;
  endfor;
  alloc_next := 0;
  send_next := 0;
  can_open := false;
  can_take := false;
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

invariant "writer at most one ring ahead of done_seq"
  distance(writer_seq, done_seq) <= RING;

liveness "writer can open the next slot"
  writer_state = W_WRITE;

liveness "framer can send a frame"
  sending();
