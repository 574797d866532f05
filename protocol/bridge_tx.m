-- one rule is one rising edge of the bridge clock
const
  -- make bridge-tx-model rewrites these three lines for each run, so their form must stay as it is
  DESIGN : 3;
  MIN_REFUSAL : 3;
  BUG : 0;

  WORDS : 24;
  DEPTH : 16;
  CHIP_DEPTH : 4;

  -- designs
  ONE_IN_FLIGHT : 0;
  REPLAY : 1;
  REPLAY_PROBE : 2;
  REPLAY_GATED : 3;

type
  word_t : 0..WORDS-1;
  pointer_t : 0..WORDS;
  slot_t : 0..DEPTH-1;
  fill_t : 0..CHIP_DEPTH;
  hold_t : 0..MIN_REFUSAL;

var
  -- queue and replay store
  store : array [slot_t] of word_t;
  write : pointer_t;
  confirm : pointer_t;
  drive : pointer_t;
  space : boolean;
  probing : boolean;

  -- logic register (wr_n_q, data_q, index_q, live_q)
  q_wr : boolean;
  q_data : word_t;
  q_index : word_t;

  -- output register in the I/O cell, sampled by the chip at the next edge
  pin_wr : boolean;
  pin_data : word_t;
  pin_index : word_t;
  pin_live : boolean;

  -- what the chip sampled at the last edge (wr_d2, index_d2, live_d2)
  past_wr : boolean;
  past_index : word_t;
  past_live : boolean;

  -- TXE_N at the chip's pin for the next edge, and its input register
  txe : boolean;
  txe_in : boolean;

  -- chip
  hold : hold_t;
  fill : fill_t;
  received : pointer_t;

  -- covers
  taken_last : boolean;
  streamed : boolean;
  replayed : boolean;
  short_refusal : boolean;
  refused_last : boolean;

procedure free_slot(index : word_t);
begin
  -- under the short store the slot may already hold a later word
  if !isundefined(store[index % DEPTH]) & store[index % DEPTH] = index then
    undefine store[index % DEPTH];
  endif;
end;

startstate
begin
  undefine store;
  write := 0; confirm := 0; drive := 0;
  space := true; probing := false;
  q_wr := false; undefine q_data; undefine q_index;
  pin_wr := false; pin_live := false; undefine pin_data; undefine pin_index;
  past_wr := false; past_live := false; undefine past_index;
  txe := true; txe_in := true;
  hold := 0; fill := 0; received := 0;
  taken_last := false; streamed := false; replayed := false;
  short_refusal := false; refused_last := false;
end;

ruleset push : boolean; pull : boolean; refuse : boolean do
rule "edge"
  (!push | (space & write < WORDS))
  & (!pull | fill > 0)
  & (refuse | hold = 0)
==>
var
  taken : boolean;
  accepted : boolean;
  rewind : boolean;
  drive_next : pointer_t;
  probe_start : boolean;
  quiet : boolean;
  drive_now : boolean;
  fill_next : fill_t;
  high : boolean;
begin
  -- chip, and its TXE_N for the next edge
  taken := pin_wr & !txe;
  fill_next := fill;
  if taken then fill_next := fill_next + 1; endif;
  if pull then fill_next := fill_next - 1; endif;

  -- a full chip refuses, so the other choice gives the same state
  high := refuse | fill_next = CHIP_DEPTH;
  short_refusal := short_refusal | (!txe_in & txe & !high & MIN_REFUSAL = 1);

  if taken then
    if fill = CHIP_DEPTH then error "the chip took a word while full"; endif;
    if pin_data > received then error "a word was lost"; endif;
    if pin_data < received then error "a word was duplicated"; endif;
    received := received + 1;
  endif;

  -- card, from the outcome of the last edge
  accepted := past_live & !txe_in;
  rewind := past_live & txe_in;
  if past_wr & !txe_in & !past_live then
    error "the chip took a word that the card no longer tracks";
  endif;

  if BUG = 2 & rewind then
    drive_next := past_index + 1;
  elsif rewind then
    drive_next := past_index;
  else
    drive_next := drive;
  endif;

  quiet := !q_wr & !pin_live;
  if BUG = 5 then quiet := !q_wr; endif;
  probe_start := rewind | (!q_wr & !pin_wr & !past_wr);

  drive_now := drive_next < write;
  switch DESIGN
  case ONE_IN_FLIGHT:
    drive_now := drive_now & (rewind | quiet);
  case REPLAY:
    drive_now := drive_now;
  case REPLAY_PROBE:
    drive_now := drive_now & (!probing | rewind | quiet);
  case REPLAY_GATED:
    -- stream only while the last TXE_N seen was low. a refusal that reaches a word in flight then
    -- began no earlier than that word, so if it lasts three edges it reaches the words behind it
    if BUG = 4 then
      drive_now := drive_now & (!refused_last | rewind | quiet);
    else
      drive_now := drive_now & (!txe_in | rewind | quiet);
    endif;
  endswitch;

  if DESIGN = REPLAY_PROBE then
    if drive_now & probe_start then
      probing := true;
    elsif accepted then
      probing := false;
    endif;
  endif;

  -- one slot stays unused because space is registered
  space := (write - confirm) < (BUG = 1 ? DEPTH : DEPTH - 1);
  if accepted & BUG != 6 then
    free_slot(past_index);
    confirm := past_index + 1;
  endif;

  if rewind then replayed := true; endif;
  if BUG = 4 then refused_last := txe_in; endif;

  -- pipeline
  past_wr := pin_wr;
  past_live := pin_live & !rewind;
  if BUG = 3 then past_live := pin_live; endif;
  if past_live then past_index := pin_index; else undefine past_index; endif;

  pin_wr := q_wr;
  pin_live := q_wr & !rewind;
  if BUG = 3 then pin_live := q_wr; endif;
  if q_wr then
    pin_data := q_data;
    pin_index := q_index;
  else
    undefine pin_data;
    undefine pin_index;
  endif;

  if drive_now then
    q_wr := true;
    q_data := store[drive_next % DEPTH];
    q_index := drive_next;
    drive := drive_next + 1;
  else
    q_wr := false;
    undefine q_data;
    undefine q_index;
    drive := drive_next;
  endif;

  -- source
  if push then
    store[write % DEPTH] := write;
    write := write + 1;
  endif;

  txe_in := txe;
  fill := fill_next;

  streamed := streamed | (taken & taken_last);
  taken_last := taken;

  if high & !txe then
    hold := MIN_REFUSAL - 1;
  elsif hold > 0 then
    hold := hold - 1;
  endif;
  txe := high;
endrule;
endruleset;

invariant "the pointers stay ordered"
  confirm <= drive & drive <= write;

invariant "the store gives the word that the card drives"
  q_wr -> q_data = q_index;

liveness "every word reaches the chip"
  received = WORDS;

cover "a refused word is replayed"
  replayed;

cover "two words taken on consecutive edges"
  DESIGN = ONE_IN_FLIGHT | streamed;

cover "a refusal of one edge"
  MIN_REFUSAL > 1 | short_refusal;
