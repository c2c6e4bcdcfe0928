-- ===========================================================================
-- slot_protocol.m  Bank slot ownership protocol, message level
-- ===========================================================================

-- ---------------------------------------------------------------------------
-- Sizes
-- ---------------------------------------------------------------------------

-- The ring is cut to 2 slots with a 2-bit sequence (generation = bit 1).
-- Each slot holds 2 words, so a crossing can write one and skip the other.

const
  RING          : 2;
  SEQ_MOD       : 4;
  WORDS         : 2;
  MASKS         : 4;
  FIFO_DEPTH    : 2;
  WINDOW        : 2;
  IN_FLIGHT     : 2;
  MAX_LOOKUPS   : 2;

  -- Set to true to take the generation from bit 3 of the crossing number
  GEN_FROM_XING : false;

type
  seq_t     : 0..SEQ_MOD-1;
  slot_t    : 0..RING-1;
  word_t    : 0..WORDS-1;
  mask_t    : 0..MASKS-1;
  gen_t     : 0..1;
  fifo_t    : 0..FIFO_DEPTH-1;
  fcount_t  : 0..FIFO_DEPTH;
  win_t     : 0..WINDOW-1;
  wcount_t  : 0..WINDOW;
  flight_t  : 0..IN_FLIGHT-1;
  lookups_t : 0..MAX_LOOKUPS;
  chan_t    : 0..RING-1;
  ccount_t  : 0..RING;

  phase_t   : enum { SLOT_FREE, SLOT_OPEN, SLOT_CLOSED };

  entry_t   : record
                word_seq  : seq_t;
                word_xing : gen_t;
              end;

  read_t    : record
                busy      : boolean;
                seq       : seq_t;
                xing      : gen_t;
                words     : mask_t;
              end;

  cell_t    : record
                valid     : boolean;
                gen       : gen_t;
              end;

  channel_t : record
                count     : ccount_t;
                items     : array [chan_t] of seq_t;
              end;

-- ---------------------------------------------------------------------------
-- State
-- ---------------------------------------------------------------------------

var
  -- shared cluster FIFO, holding bit 3 of each crossing number
  fifo          : array [fifo_t] of gen_t;
  strip_count   : fcount_t;
  pixel_count   : fcount_t;

  -- pixel writer
  writer_seq    : seq_t;
  writer_busy   : boolean;
  writer_xing   : gen_t;
  writer_todo   : array [word_t] of boolean;
  writer_wrote  : array [word_t] of boolean;
  writer_done   : seq_t;
  clear_list    : array [slot_t] of array [word_t] of boolean;

  -- strip window and lanes
  window_closed : seq_t;
  unpack_seq    : seq_t;
  report_seq    : seq_t;
  window        : array [win_t] of entry_t;
  window_count  : wcount_t;
  flight        : array [flight_t] of read_t;

  -- messages
  closed_chan   : channel_t;
  done_chan     : channel_t;

  -- banks
  cell          : array [slot_t] of array [word_t] of cell_t;

  -- reference state, not part of the design
  owner_phase   : array [slot_t] of phase_t;
  owner_seq     : array [slot_t] of seq_t;
  owner_xing    : array [slot_t] of gen_t;
  owner_wrote   : array [slot_t] of array [word_t] of boolean;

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

function gen_of(q : seq_t; x : gen_t) : gen_t;
begin
  if GEN_FROM_XING then
    return x;
  else
    return q / RING;
  endif;
end;

function in_mask(m : mask_t; w : word_t) : boolean;
begin
  return ((m / (1 << w)) % 2) = 1;
end;

function mask_empty(m : array [word_t] of boolean) : boolean;
begin
  for w : word_t do
    if m[w] then
      return false;
    endif;
  endfor;
  return true;
end;

-- Occupant of a slot as the writer sees it, one of the last RING sequences
function occupant(s : slot_t) : seq_t;
begin
  return (writer_seq + SEQ_MOD - RING + ((s + RING - slot_of(writer_seq)) % RING)) % SEQ_MOD;
end;

-- Every lookup of q has been unpacked, issued and sampled
function lookups_complete(q : seq_t) : boolean;
begin
  if distance(unpack_seq, q) = 0 | distance(unpack_seq, q) > RING then
    return false;
  endif;
  for i : win_t do
    if i < window_count & window[i].word_seq = q then
      return false;
    endif;
  endfor;
  for f : flight_t do
    if flight[f].busy & flight[f].seq = q then
      return false;
    endif;
  endfor;
  return true;
end;

function read_in_flight(s : slot_t; w : word_t) : boolean;
begin
  for f : flight_t do
    if flight[f].busy & slot_of(flight[f].seq) = s & in_mask(flight[f].words, w) then
      return true;
    endif;
  endfor;
  return false;
end;

procedure send(var c : channel_t; q : seq_t);
begin
  assert c.count < RING "message channel overflow";
  c.items[c.count] := q;
  c.count := c.count + 1;
end;

procedure receive(var c : channel_t);
begin
  for i : chan_t do
    if i + 1 < c.count then
      c.items[i] := c.items[i + 1];
    endif;
  endfor;
  c.count := c.count - 1;
  undefine c.items[c.count];
end;

-- ---------------------------------------------------------------------------
-- Bunch side
-- ---------------------------------------------------------------------------

-- Discarded crossings leave any gap, so bit 3 of the next accepted crossing
-- number is free. It is kept only when the generation is taken from it.
ruleset x : gen_t do
  rule "accept crossing"
    strip_count < FIFO_DEPTH & (GEN_FROM_XING | x = 0)
  ==>
  begin
    fifo[strip_count] := x;
    strip_count := strip_count + 1;
    pixel_count := pixel_count + 1;
  end;
endruleset;

-- ---------------------------------------------------------------------------
-- Pixel writer
-- ---------------------------------------------------------------------------

ruleset m : mask_t do
  rule "writer opens slot"
    !writer_busy
    & pixel_count > 0
    & distance(writer_seq, writer_done) < RING
    & mask_empty(clear_list[slot_of(writer_seq)])
  ==>
  var s : slot_t;
  begin
    s := slot_of(writer_seq);

    -- rule 1, checked against the true lookup state
    if owner_phase[s] = SLOT_OPEN then
      error "open of a slot that is already open";
    endif;
    if owner_phase[s] = SLOT_CLOSED & !lookups_complete(owner_seq[s]) then
      error "slot reopened while lookups of its occupant are pending";
    endif;

    writer_busy := true;
    writer_xing := fifo[strip_count - pixel_count];
    pixel_count := pixel_count - 1;
    for w : word_t do
      writer_todo[w] := in_mask(m, w);
      writer_wrote[w] := false;
    endfor;

    owner_phase[s] := SLOT_OPEN;
    owner_seq[s] := writer_seq;
    owner_xing[s] := writer_xing;
    for w : word_t do
      owner_wrote[s][w] := false;
    endfor;
  end;
endruleset;

ruleset w : word_t do
  rule "writer writes word"
    writer_busy & writer_todo[w]
  ==>
  var s : slot_t;
  begin
    s := slot_of(writer_seq);
    if owner_phase[s] != SLOT_OPEN | owner_seq[s] != writer_seq then
      error "write to a slot that the writer has not opened";
    endif;
    if read_in_flight(s, w) then
      error "port A write to a word that port B is reading";
    endif;

    cell[s][w].valid := true;
    cell[s][w].gen := gen_of(writer_seq, writer_xing);
    writer_todo[w] := false;
    writer_wrote[w] := true;
    owner_wrote[s][w] := true;
  end;
endruleset;

rule "writer closes slot"
  writer_busy & mask_empty(writer_todo)
==>
var s : slot_t;
begin
  s := slot_of(writer_seq);
  for w : word_t do
    clear_list[s][w] := writer_wrote[w];
  endfor;
  send(closed_chan, writer_seq);
  owner_phase[s] := SLOT_CLOSED;

  writer_seq := (writer_seq + 1) % SEQ_MOD;
  writer_busy := false;
  undefine writer_xing;
  undefine writer_todo;
  undefine writer_wrote;
end;

-- Clears use port A while the writer is idle or between its own writes
ruleset s : slot_t; w : word_t do
  rule "writer clears word"
    clear_list[s][w]
    & distance(writer_done, occupant(s)) >= 1
    & distance(writer_done, occupant(s)) <= RING
  ==>
  begin
    if owner_phase[s] != SLOT_CLOSED then
      error "clear of a slot that is not closed";
    endif;
    if !lookups_complete(owner_seq[s]) then
      error "clear of a slot whose lookups are pending";
    endif;
    if read_in_flight(s, w) then
      error "port A clear of a word that port B is reading";
    endif;

    cell[s][w].valid := false;
    undefine cell[s][w].gen;
    clear_list[s][w] := false;
  end;
endruleset;

rule "writer receives done"
  done_chan.count > 0
==>
begin
  if done_chan.items[0] != writer_done then
    error "unexpected done message";
  endif;
  writer_done := (writer_done + 1) % SEQ_MOD;
  receive(done_chan);
end;

-- ---------------------------------------------------------------------------
-- Strip window and lanes
-- ---------------------------------------------------------------------------

rule "window receives closed"
  closed_chan.count > 0
==>
begin
  if closed_chan.items[0] != window_closed then
    error "unexpected closed message";
  endif;
  window_closed := (window_closed + 1) % SEQ_MOD;
  receive(closed_chan);
end;

ruleset n : lookups_t do
  rule "unpack strip word"
    strip_count > pixel_count
    & distance(window_closed, unpack_seq) >= 1
    & distance(window_closed, unpack_seq) <= RING
    & window_count + n <= WINDOW
  ==>
  var x : gen_t;
  begin
    x := fifo[0];
    for i : fifo_t do
      if i + 1 < strip_count then
        fifo[i] := fifo[i + 1];
      endif;
    endfor;
    strip_count := strip_count - 1;
    undefine fifo[strip_count];

    for k : lookups_t do
      if k < n then
        window[window_count].word_seq := unpack_seq;
        window[window_count].word_xing := x;
        window_count := window_count + 1;
      endif;
    endfor;
    unpack_seq := (unpack_seq + 1) % SEQ_MOD;
  end;
endruleset;

-- Any entry may issue, because the disjoint-mask pass can pass over the oldest
ruleset i : win_t; m : mask_t do
  rule "issue lookup"
    i < window_count & m != 0 & (!flight[0].busy | !flight[1].busy)
  ==>
  var q : seq_t;
  var f : flight_t;
  begin
    if flight[0].busy then
      f := 1;
    else
      f := 0;
    endif;
    q := window[i].word_seq;
    if owner_phase[slot_of(q)] != SLOT_CLOSED | owner_seq[slot_of(q)] != q then
      error "lookup issued to a slot that its crossing does not hold";
    endif;

    flight[f].busy := true;
    flight[f].seq := q;
    flight[f].xing := window[i].word_xing;
    flight[f].words := m;

    for k : win_t do
      if k >= i & k + 1 < window_count then
        window[k] := window[k + 1];
      endif;
    endfor;
    window_count := window_count - 1;
    undefine window[window_count];
  end;
endruleset;

ruleset f : flight_t do
  rule "lane samples words"
    flight[f].busy
  ==>
  var s : slot_t;
  var hit : boolean;
  begin
    s := slot_of(flight[f].seq);
    for w : word_t do
      if in_mask(flight[f].words, w) then
        hit := cell[s][w].valid
               & cell[s][w].gen = gen_of(flight[f].seq, flight[f].xing);
        if owner_seq[s] != flight[f].seq | owner_xing[s] != flight[f].xing then
          error "lookup sampled a slot that another crossing holds";
        endif;
        if hit & !owner_wrote[s][w] then
          error "old word matched the lookup generation";
        endif;
        if !hit & owner_wrote[s][w] then
          error "word of the lookup crossing was not seen";
        endif;
      endif;
    endfor;

    flight[f].busy := false;
    undefine flight[f].seq;
    undefine flight[f].xing;
    undefine flight[f].words;
  end;
endruleset;

rule "window reports done"
  distance(unpack_seq, report_seq) >= 1
  & lookups_complete(report_seq)
==>
begin
  send(done_chan, report_seq);
  report_seq := (report_seq + 1) % SEQ_MOD;
end;

-- ---------------------------------------------------------------------------
-- Reset
-- ---------------------------------------------------------------------------

startstate "banks cleared"
begin
  undefine fifo;
  strip_count := 0;
  pixel_count := 0;

  writer_seq := 0;
  writer_busy := false;
  undefine writer_xing;
  undefine writer_todo;
  undefine writer_wrote;
  writer_done := 0;
  for s : slot_t do
    for w : word_t do
      clear_list[s][w] := false;
      cell[s][w].valid := false;
      undefine cell[s][w].gen;
      owner_wrote[s][w] := false;
    endfor;
    owner_phase[s] := SLOT_FREE;
    undefine owner_seq[s];
    undefine owner_xing[s];
  endfor;

  window_closed := 0;
  unpack_seq := 0;
  report_seq := 0;
  undefine window;
  window_count := 0;
  for f : flight_t do
    flight[f].busy := false;
    undefine flight[f].seq;
    undefine flight[f].xing;
    undefine flight[f].words;
  endfor;

  closed_chan.count := 0;
  undefine closed_chan.items;
  done_chan.count := 0;
  undefine done_chan.items;
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

invariant "writer at most one ring ahead of done"
  distance(writer_seq, writer_done) <= RING;

invariant "unpacker never passes the writer"
  distance(writer_seq, unpack_seq) <= RING;

liveness "writer can open the next slot"
  writer_busy;

liveness "every lookup can complete"
  window_count = 0 & !flight[0].busy & !flight[1].busy;
