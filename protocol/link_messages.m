const
  -- check.sh rewrites these two lines for each run, so their form must stay as it is
  SCENARIO : 0;
  BUG : 0;

  NTAG : 12;
  NW : 2;
  MAXVAL : 3;
  MAXRUN : 2;
  MAXLOSS : 2;
  RXDEPTH : 8;
  TXDEPTH : 2;
  WINDOW : 3;
  MAXSEQ : 4;
  GARBAGE : 3;

type
  tag_t : 0..NTAG;
  off_t : 0..NW-1;
  len_t : 1..NW;
  pos_t : 0..NW;
  val_t : 0..MAXVAL;
  buf_t : 0..1;
  run_t : 0..MAXRUN;
  loss_t : 0..MAXLOSS;
  seq_t : 0..MAXSEQ;

  op_t : enum { OP_MW, OP_MR, OP_RW, OP_RR };
  reg_t : enum { REG_STATUS, REG_COMMIT, REG_START, REG_RELEASE };
  region_t : enum { RG_BUF0, RG_BUF1, RG_VOL };
  status_t : enum { ST_OK, ST_REFUSED, ST_INCOMPLETE, ST_SDRAM, ST_ANY };
  kind_t : enum { K_HDR, K_ADDR, K_HCHK, K_DATA, K_CRC, K_S0, K_S1, K_S2,
                  K_EVT, K_EVTA, K_EVTB, K_EVTC, K_RHDR, K_RDATA, K_RTRL, K_RCRC };
  bstate_t : enum { BS_HOST, BS_COMMITTED, BS_ACTIVE };
  vstate_t : enum { VS_FREE, VS_ENGINE, VS_HOST };

  word_t : record
    kind : kind_t;
    op : op_t;
    tag : tag_t;
    len : len_t;
    status : status_t;
    region : region_t;
    off : off_t;
    reg : reg_t;
    value : val_t;
    seq : seq_t;
    none : boolean;
    cut : boolean;
    frame : boolean;
    bad : boolean;
    vol : vstate_t;
    runs : run_t;
    pend : boolean;
    count : pos_t;
  end;

  entry_t : record
    op : op_t;
    reg : reg_t;
    region : region_t;
    off : off_t;
    len : len_t;
    value : val_t;
    expect : status_t;
    check : boolean;
    data : array [off_t] of val_t;
    poll : boolean;
    nostart : boolean;
    runs : run_t;
    barrier : boolean;
  end;

  hstate_t : enum { HT_IDLE, HT_SENT, HT_DONE };
  hrx_t : enum { HR_NORMAL, HR_HUNT, HR_EVENT };

  phase_t : enum { PH_HUNT, PH_HDR, PH_ADDR, PH_HCHK, PH_WDATA, PH_PAY, PH_CRC, PH_EXEC,
                   PH_RESP, PH_RCRC, PH_RESET, PH_SYNC };

var
  -- scenario, fixed at start
  script : array [tag_t] of entry_t;
  length : tag_t;
  maxloss : loss_t;
  lazy : boolean;
  host_rule : boolean;
  maxfault : 0..1;
  rxdepth : 2..RXDEPTH;
  maxcorrupt : 0..1;
  maxrcorrupt : 0..1;

  -- chip fifos
  rxf : array [0..RXDEPTH-1] of word_t;
  rxn : 0..RXDEPTH;
  txf : array [0..TXDEPTH-1] of word_t;
  txn : 0..TXDEPTH;

  -- host
  hst : array [tag_t] of hstate_t;
  inflight : array [0..WINDOW-1] of tag_t;
  nin : 0..WINDOW;
  sending : boolean;
  hcur : tag_t;
  hpos : 0..NW+4;
  notice : boolean;
  need_sync : boolean;
  syncing : boolean;
  hspos : 0..3;
  hseq : seq_t;
  hsync_seq : seq_t;
  hrx : hrx_t;
  hhunt : 0..3;
  hrpos : 0..NW+2;
  hbad : boolean;
  htstatus : status_t;
  htcount : pos_t;
  hstatus : status_t;
  hdata : array [off_t] of val_t;
  hpend : boolean;
  hevpos : 0..3;
  hevnone : boolean;
  hevcut : boolean;
  hevtag : tag_t;
  hevframe : boolean;

  -- card bridge side
  ph : phase_t;
  chunt : 0..3;
  cseq : seq_t;
  resets : seq_t;
  cop : op_t;
  ctag : tag_t;
  clen : len_t;
  cregion : region_t;
  coff : off_t;
  creg : reg_t;
  cvalue : val_t;
  accept : boolean;
  cstatus : status_t;
  rcount : pos_t;
  whole : boolean;
  rpos : 0..NW+1;
  spos : 0..7;
  taken : boolean;
  last_tag : tag_t;
  last_failed : boolean;
  ev_pending : boolean;
  evnone : boolean;
  evcut : boolean;
  evtag : tag_t;
  evrnone : boolean;
  evrcut : boolean;
  evrtag : tag_t;
  trail : boolean;
  trail_left : 0..NW+2;
  trail_tag : tag_t;
  cerr : boolean;
  cbad : boolean;
  cframe : boolean;
  evframe : boolean;
  hfail : boolean;
  hlate : boolean;

  -- crossings
  req_pending : boolean;
  rsp_ready : boolean;
  rsp_vol : vstate_t;
  rsp_runs : run_t;
  rsp_pend : boolean;
  wfifo_full : boolean;
  wfifo_val : val_t;
  dma_w_active : boolean;
  dma_done : boolean;
  written : pos_t;
  dma_err : boolean;
  rd_active : boolean;
  rd_count : pos_t;
  rd_region : region_t;
  rd_off : off_t;
  rd_len : len_t;
  rfifo_full : boolean;
  rfifo_val : val_t;
  rd_err : boolean;
  rd_good : pos_t;

  -- ctrl, sdram and engine
  bufst : array [buf_t] of bstate_t;
  mark : array [buf_t] of boolean;
  mlo : array [buf_t] of pos_t;
  mhi : array [buf_t] of pos_t;
  mem : array [buf_t] of array [off_t] of val_t;
  vol : vstate_t;
  vmem : array [off_t] of val_t;
  pending : boolean;
  pbuf : buf_t;
  eng_busy : boolean;
  eng_buf : buf_t;
  eng_step : pos_t;
  runs : run_t;

  -- clock and monitor
  clk_run : boolean;
  mon_lost : boolean;
  in_reset : boolean;
  losses : loss_t;
  faults : 0..1;
  corrupt : 0..1;
  rcorrupt : 0..1;

  -- ghosts
  stopped : boolean;
  committed : array [buf_t] of array [off_t] of val_t;
  hole : array [buf_t] of array [off_t] of boolean;
  wexec : array [tag_t] of boolean;
  abandoned : array [tag_t] of boolean;
  rejected_read : boolean;
  rejected_write : boolean;
  rejected_event : boolean;
  framed : boolean;
  framed_tag : tag_t;
  framed_header : boolean;
  hpass : boolean;
  hmoved : boolean;
  hmarked : boolean;


-- script helpers

procedure set_entry(t : tag_t; op : op_t; reg : reg_t; region : region_t; off : off_t;
              len : len_t; value : val_t; expect : status_t);
begin
  script[t].op := op;
  script[t].reg := reg;
  script[t].region := region;
  script[t].off := off;
  script[t].len := len;
  script[t].value := value;
  script[t].expect := expect;
  script[t].check := false;
  script[t].poll := false;
  script[t].nostart := false;
  script[t].runs := 0;
  script[t].barrier := false;
  for i : off_t do script[t].data[i] := 0; end;
end;

procedure mw(t : tag_t; region : region_t; off : off_t; len : len_t; value : val_t;
             expect : status_t);
begin
  set_entry(t, OP_MW, REG_STATUS, region, off, len, value, expect);
end;

procedure rw(t : tag_t; reg : reg_t; value : val_t; expect : status_t);
begin
  set_entry(t, OP_RW, reg, RG_BUF0, 0, 1, value, expect);
end;

procedure expect_data(t : tag_t; d0 : val_t; d1 : val_t);
begin
  script[t].check := true;
  script[t].data[0] := d0;
  script[t].data[1] := d1;
end;

procedure poll(t : tag_t; r : run_t);
begin
  set_entry(t, OP_RR, REG_STATUS, RG_BUF0, 0, 1, 0, ST_OK);
  script[t].poll := true;
  script[t].runs := r;
end;

procedure wait_start_taken(t : tag_t);
begin
  poll(t, 0);
  script[t].nostart := true;
end;

procedure read_volume(t : tag_t; expect : status_t);
begin
  set_entry(t, OP_MR, REG_STATUS, RG_VOL, 0, 2, 0, expect);
end;

function is_write(t : tag_t) : boolean;
begin
  return script[t].op = OP_MW | script[t].op = OP_RW;
end;

function is_read(t : tag_t) : boolean;
begin
  return script[t].op = OP_MR | script[t].op = OP_RR;
end;

function buf_of(r : region_t) : buf_t;
begin
  if r = RG_BUF1 then return 1; else return 0; endif;
end;

function nwords(t : tag_t) : 0..NW+4;
begin
  switch script[t].op
  case OP_MW: return 4 + script[t].len;
  case OP_RW: return 4;
  else return 3;
  endswitch;
end;

function toggle_alive() : boolean;
begin
  -- bug 5 puts the monitor toggle inside the bridge reset
  return clk_run & !(BUG = 5 & in_reset);
end;

function hold() : boolean;
begin
  -- bug 9 lets the pin side run on between the clock return and the reset
  return (BUG != 9 & mon_lost) | in_reset;
end;

function drained() : boolean;
begin
  return !req_pending & !dma_w_active & !wfifo_full & !rd_active & !trail;
end;

function finished() : boolean;
begin
  if sending | syncing | need_sync | notice | nin != 0 | hrx != HR_NORMAL then
    return false;
  endif;
  for t : tag_t do
    if t < length & hst[t] != HT_DONE then return false; endif;
  endfor;
  return true;
end;


-- ordering checks at the point a write takes effect

procedure order_check(t : tag_t);
begin
  assert !wexec[t] "a write took effect twice";
  for u : tag_t do
    if u < t & is_write(u) then
      assert wexec[u] | abandoned[u] "a write took effect before an earlier write";
    endif;
  endfor;
  wexec[t] := true;
end;



-- incomplete mark over the whole range of a write that was cut or failed

procedure mark_range(b : buf_t; lo : pos_t; hi : pos_t);
begin
  if mark[b] then
    if lo < mlo[b] then mlo[b] := lo; endif;
    if hi > mhi[b] then mhi[b] := hi; endif;
  else
    mark[b] := true;
    mlo[b] := lo;
    mhi[b] := hi;
  endif;
end;


-- a failed write has not taken effect, and its buffer is marked like that of a cut write

procedure fail_write();
begin
  wexec[ctag] := false;
  abandoned[ctag] := true;
  last_failed := true;
  if cregion != RG_VOL & BUG != 15 then
    mark_range(buf_of(cregion), coff, coff + clen);
  endif;
end;


-- fifo helpers

procedure rx_push(w : word_t);
begin
  rxf[rxn] := w;
  rxn := rxn + 1;
end;

procedure tx_push(w : word_t);
begin
  txf[txn] := w;
  txn := txn + 1;
end;

function rx_pop() : word_t;
var w : word_t;
begin
  w := rxf[0];
  for i := 0 to RXDEPTH-2 do
    if i + 1 < rxn then rxf[i] := rxf[i+1]; else undefine rxf[i]; endif;
  endfor;
  undefine rxf[RXDEPTH-1];
  rxn := rxn - 1;
  return w;
end;

function tx_pop() : word_t;
var w : word_t;
begin
  w := txf[0];
  for i := 0 to TXDEPTH-2 do
    if i + 1 < txn then txf[i] := txf[i+1]; else undefine txf[i]; endif;
  endfor;
  undefine txf[TXDEPTH-1];
  txn := txn - 1;
  return w;
end;

procedure clear_transfer();
begin
  undefine cop; undefine ctag; undefine clen; undefine cregion; undefine coff;
  undefine creg; undefine cvalue; undefine accept; undefine cstatus;
  undefine rcount; undefine whole; undefine rpos;
  cerr := false;
  cbad := false;
  cframe := false;
  hfail := false;
  undefine hlate;
  undefine hpass;
  hmoved := false;
  hmarked := false;
end;


-- start

startstate "scenario"
begin
  undefine script;
  undefine rxf; rxn := 0;
  undefine txf; txn := 0;
  lazy := false;
  host_rule := true;
  maxloss := 2;
  maxfault := 0;
  -- scenario 6 corrupts one request word, scenarios 8 and 9 one header word of a memory write,
  -- scenario 7 one word that the card sends
  maxcorrupt := (SCENARIO = 6 | SCENARIO = 8 | SCENARIO = 9) ? 1 : 0;
  maxrcorrupt := (SCENARIO = 7) ? 1 : 0;

  -- a COMMIT and a START can only be pipelined behind a write when the chip holds a whole COMMIT,
  -- and behind a header check failure also the rest of the write
  switch SCENARIO
  case 6, 9: rxdepth := 4;
  case 8: rxdepth := 8;
  else rxdepth := 2;
  endswitch;

  switch SCENARIO
  case 0, 6, 7, 8:
    -- one scan, losses anywhere
    mw(0, RG_BUF0, 0, 2, 1, ST_OK);
    rw(1, REG_COMMIT, 0, ST_OK); expect_data(1, 1, 1);
    rw(2, REG_START, 0, ST_OK);
    poll(3, 1);
    read_volume(4, ST_OK); expect_data(4, 1, 1);
    rw(5, REG_RELEASE, 0, ST_OK);
    length := 6;
    -- one loss on top of the corrupted word
    if SCENARIO != 0 then maxloss := 1; endif;
  case 1, 4:
    -- next scan loaded and started during a run
    mw(0, RG_BUF0, 0, 2, 1, ST_OK);
    rw(1, REG_COMMIT, 0, ST_OK); expect_data(1, 1, 1);
    rw(2, REG_START, 0, ST_OK);
    mw(3, RG_BUF1, 0, 2, 2, ST_OK);
    rw(4, REG_COMMIT, 1, ST_OK); expect_data(4, 2, 2);
    wait_start_taken(5);
    rw(6, REG_START, 1, ST_OK);
    poll(7, 1);
    read_volume(8, ST_OK); expect_data(8, 1, 1);
    rw(9, REG_RELEASE, 0, ST_OK);
    poll(10, 2);
    read_volume(11, ST_OK); expect_data(11, 2, 2);
    length := 12;
    maxloss := (SCENARIO = 1) ? 2 : 0;
    -- scenario 4 pipelines the release behind the read, which only a loss can break
    host_rule := (SCENARIO = 1);
  case 2:
    -- collisions on buffers and the volume
    mw(0, RG_BUF0, 0, 1, 1, ST_OK);
    rw(1, REG_COMMIT, 0, ST_OK); expect_data(1, 1, 0);
    rw(2, REG_COMMIT, 0, ST_REFUSED);
    rw(3, REG_START, 0, ST_OK);
    mw(4, RG_BUF0, 0, 1, 2, ST_ANY);
    rw(5, REG_COMMIT, 1, ST_OK); expect_data(5, 0, 0);
    rw(6, REG_START, 1, ST_ANY);
    rw(7, REG_RELEASE, 0, ST_OK);
    mw(8, RG_VOL, 0, 1, 2, ST_ANY);
    read_volume(9, ST_ANY);
    length := 10;
    maxloss := 2;
  case 3:
    -- incomplete marks, host that does not resend a cut write
    mw(0, RG_BUF0, 0, 2, 1, ST_OK);
    mw(1, RG_BUF0, 0, 1, 2, ST_OK);
    rw(2, REG_COMMIT, 0, ST_ANY);
    mw(3, RG_BUF0, 0, 2, 2, ST_ANY);
    rw(4, REG_COMMIT, 0, ST_ANY);
    length := 5;
    lazy := true;
    maxfault := 1;
  case 5:
    -- sdram errors and resets in a write and a read
    mw(0, RG_BUF0, 0, 2, 1, ST_OK);
    set_entry(1, OP_MR, REG_STATUS, RG_BUF0, 0, 2, 0, ST_OK); expect_data(1, 1, 1);
    rw(2, REG_COMMIT, 0, ST_OK); expect_data(2, 1, 1);
    -- the read and the commit wait for the write, which may fail and be sent again
    script[1].barrier := true;
    script[2].barrier := true;
    length := 3;
    maxfault := 1;
  case 9:
    -- the host holds the volume of a finished run (see below) and writes into it and into buffer 1
    mw(0, RG_VOL, 1, 1, 2, ST_OK);
    mw(1, RG_BUF1, 0, 2, 2, ST_OK);
    rw(2, REG_COMMIT, 1, ST_OK); expect_data(2, 2, 2);
    rw(3, REG_START, 1, ST_OK);
    read_volume(4, ST_OK); expect_data(4, 1, 2);
    rw(5, REG_RELEASE, 0, ST_OK);
    length := 6;
    maxloss := 1;
  endswitch;

  -- planted bug 2 is the host pipelining the release, with a loss allowed
  if BUG = 2 then
    host_rule := false;
    if maxloss = 0 then maxloss := 1; endif;
  endif;

  for t : tag_t do
    hst[t] := HT_IDLE;
    wexec[t] := false;
    abandoned[t] := false;
  endfor;
  undefine inflight; nin := 0;
  sending := false; undefine hcur; undefine hpos;
  notice := false; need_sync := false; syncing := false;
  undefine hspos; undefine hseq; undefine hsync_seq;
  hrx := HR_NORMAL; undefine hhunt; hrpos := 0; undefine hstatus; undefine hdata; undefine hpend;
  undefine hbad; undefine htstatus; undefine htcount;
  undefine hevpos; undefine hevnone; undefine hevcut; undefine hevtag; undefine hevframe;

  ph := PH_HDR; undefine chunt; cseq := 0; resets := 0;
  clear_transfer();
  taken := false; undefine last_tag; last_failed := false; ev_pending := false;
  undefine spos; undefine evnone; undefine evcut; undefine evtag; undefine evframe;
  undefine evrnone; undefine evrcut; undefine evrtag;
  trail := false; undefine trail_left; undefine trail_tag;

  req_pending := false; rsp_ready := false; undefine rsp_vol; undefine rsp_runs; undefine rsp_pend;
  wfifo_full := false; undefine wfifo_val;
  dma_w_active := false; dma_done := false; undefine written; dma_err := false;
  rd_active := false; undefine rd_count;
  undefine rd_region; undefine rd_off; undefine rd_len;
  rfifo_full := false; undefine rfifo_val;
  rd_err := false; undefine rd_good;

  for b : buf_t do
    bufst[b] := BS_HOST;
    mark[b] := false;
    undefine mlo[b]; undefine mhi[b];
    for i : off_t do mem[b][i] := 0; endfor;
    undefine committed[b];
    for i : off_t do hole[b][i] := false; endfor;
  endfor;
  vol := VS_FREE;
  for i : off_t do vmem[i] := 0; endfor;
  pending := false; undefine pbuf;
  eng_busy := false; undefine eng_buf; undefine eng_step;
  runs := 0;
  if SCENARIO = 9 then
    vol := VS_HOST;
    for i : off_t do vmem[i] := 1; endfor;
    runs := 1;
  endif;

  clk_run := true; mon_lost := false; in_reset := false; losses := 0; faults := 0;
  corrupt := 0; rcorrupt := 0;
  rejected_read := false; rejected_write := false; rejected_event := false;
  framed := false; undefine framed_tag; framed_header := false;
  stopped := false;
end;


-- host sends

ruleset t : tag_t do
  rule "host starts a transfer"
    t < length & hst[t] = HT_IDLE & !sending & !notice & !need_sync & !syncing
    & hrx = HR_NORMAL & nin < WINDOW
    & forall u : tag_t do u < t -> hst[u] != HT_IDLE end
    & forall u : tag_t do (u < t & (script[u].poll | script[t].barrier)) -> hst[u] = HT_DONE end
    & (!host_rule | script[t].op != OP_RW | script[t].reg != REG_RELEASE
       | forall u : tag_t do (u < t & script[u].op = OP_MR & script[u].region = RG_VOL)
                              -> hst[u] = HT_DONE end)
  ==>
  begin
    hst[t] := HT_SENT;
    inflight[nin] := t;
    nin := nin + 1;
    sending := true;
    hcur := t;
    hpos := 0;
  end;
end;

rule "host pushes a word"
  sending & clk_run & rxn < rxdepth
==>
var w : word_t;
begin
  undefine w;
  w.bad := false;
  if hpos = 0 then
    w.kind := K_HDR;
    w.op := script[hcur].op;
    w.tag := hcur;
    w.len := script[hcur].len;
  elsif hpos = 1 then
    w.kind := K_ADDR;
    if script[hcur].op = OP_RW | script[hcur].op = OP_RR then
      w.reg := script[hcur].reg;
    else
      w.region := script[hcur].region;
      w.off := script[hcur].off;
    endif;
    -- kept only so that a corrupted address stays inside the model's memory
    if script[hcur].op = OP_MW then
      w.op := OP_MW;
      w.len := script[hcur].len;
    endif;
  elsif hpos = 2 & script[hcur].op = OP_MW then
    w.kind := K_HCHK;
  elsif hpos + 1 = nwords(hcur) then
    w.kind := K_CRC;
  else
    w.kind := K_DATA;
    w.value := script[hcur].value;
  endif;
  rx_push(w);
  hpos := hpos + 1;
  if hpos = nwords(hcur) then
    sending := false;
    undefine hcur;
    undefine hpos;
  endif;
end;

rule "host starts its sync frame"
  need_sync & !sending & !syncing
==>
begin
  need_sync := false;
  syncing := true;
  hspos := 0;
  hsync_seq := hseq;
end;

rule "host pushes a sync word"
  syncing & clk_run & rxn < rxdepth
==>
var w : word_t;
begin
  undefine w;
  w.bad := false;
  switch hspos
  case 0, 3: w.kind := K_S0; w.seq := hsync_seq;
  case 1: w.kind := K_S1;
  case 2: w.kind := K_S2;
  endswitch;
  rx_push(w);
  if hspos = 3 then
    syncing := false;
    undefine hspos;
    undefine hsync_seq;
  else
    hspos := hspos + 1;
  endif;
end;


-- bridge reset pin, handled as a loss that is seen at once

procedure pin_reset();
begin
  if !mon_lost & !in_reset then
    stopped := true;
    mon_lost := true;
  endif;
  undefine rxf; rxn := 0;
  undefine txf; txn := 0;
  notice := true;
  need_sync := false;
  hrx := HR_HUNT;
  hhunt := 0;
  undefine hseq;
  hrpos := 0;
  undefine hstatus; undefine hdata; undefine hpend;
  undefine hbad; undefine htstatus; undefine htcount;
  undefine hevpos; undefine hevnone; undefine hevcut; undefine hevtag; undefine hevframe;
end;


-- host receives

procedure host_complete();
var t : tag_t;
begin
  t := inflight[0];
  if script[t].op = OP_MR & hstatus = ST_OK & script[t].check then
    for i : off_t do
      assert hdata[i] = script[t].data[i] "a memory read accepted by the host returned wrong data";
    endfor;
  endif;
  if script[t].poll then
    if (script[t].nostart & !hpend) | (!script[t].nostart & hdata[0] = script[t].runs) then
      hst[t] := HT_DONE;
    else
      hst[t] := HT_IDLE;
    endif;
  else
    hst[t] := HT_DONE;
  endif;
  for i := 0 to WINDOW-2 do
    if i + 1 < nin then inflight[i] := inflight[i+1]; else undefine inflight[i]; endif;
  endfor;
  undefine inflight[WINDOW-1];
  nin := nin - 1;
  hrpos := 0;
  undefine hstatus;
  undefine hdata;
  undefine hpend;
  undefine hbad;
  undefine htstatus;
  undefine htcount;
end;

procedure host_event();
var k : 0..WINDOW;
var t : tag_t;
begin
  assert hevframe = framed & (!framed | (!hevnone & hevcut & hevtag = framed_tag))
    "the loss event does not name the request that failed its CRC with FRAME set";

  -- position of the named transfer in send order, nin when it is not outstanding
  k := nin;
  if !hevnone then
    for i := 0 to WINDOW-1 do
      if i < nin & k = nin then
        if inflight[i] = hevtag then k := i; endif;
      endif;
    endfor;
  endif;
  for i := 0 to WINDOW-1 do
    if i < nin then
      t := inflight[i];
      if k < nin & (i < k | (i = k & !hevcut)) then
        -- taken before the loss, so a write is not sent again
        if is_read(t) then hst[t] := HT_IDLE; else hst[t] := HT_DONE; endif;
      elsif lazy & script[t].op = OP_MW & i = k then
        hst[t] := HT_DONE;
        abandoned[t] := true;
      else
        hst[t] := HT_IDLE;
      endif;
    endif;
  endfor;
  undefine inflight;
  nin := 0;
  notice := false;
  need_sync := true;
  hrx := HR_NORMAL;
  hrpos := 0;
  undefine hbad;
  undefine hevpos; undefine hevnone; undefine hevcut; undefine hevtag; undefine hevframe;
end;

function response_words(t : tag_t) : 0..NW+2;
begin
  -- position of the response CRC
  if script[t].op = OP_RR then
    return 2;
  elsif script[t].op = OP_MR & hstatus = ST_OK then
    return script[t].len + 2;
  else
    return 1;
  endif;
end;

procedure host_rejects();
begin
  -- the frame is discarded and the host pulses the bridge reset pin
  if hrx = HR_EVENT then
    rejected_event := true;
  elsif script[inflight[0]].op = OP_MR then
    rejected_read := true;
  elsif is_write(inflight[0]) then
    rejected_write := true;
  endif;
  pin_reset();
end;

procedure host_accepts(t : tag_t);
begin
  if script[t].op = OP_RR then
    host_complete();
  elsif script[t].op = OP_MR & hstatus = ST_OK then
    -- the trailer decides whether the data can be used
    if htstatus = ST_OK then
      assert htcount = script[t].len "trailer count of a good read";
      host_complete();
    else
      assert htstatus = ST_SDRAM & maxfault > 0 "unexpected trailer status";
      for i : off_t do
        if i < script[t].len then
          if i < htcount then
            assert !script[t].check | hdata[i] = script[t].data[i]
                   "a failed read reported a word as good that SDRAM did not deliver";
          else
            assert hdata[i] = 0 "a failed read holds a non-zero word past its good count";
          endif;
        endif;
      endfor;
      hstatus := ST_SDRAM;
      host_complete();
      hst[t] := HT_IDLE;
    endif;
  else
    if hstatus = ST_SDRAM & script[t].op = OP_MW then
      host_complete();
      -- a failed write is sent again, or left by a host that does not resend
      if lazy then abandoned[t] := true; else hst[t] := HT_IDLE; endif;
    else
      host_complete();
    endif;
  endif;
end;

rule "host takes a word"
  txn > 0
==>
var w : word_t;
var t : tag_t;
var n : pos_t;
begin
  w := tx_pop();
  switch hrx
  case HR_HUNT:
    -- hunt for S0 S1 S2 S0 with one sequence number
    if hhunt = 3 & w.kind = K_S0 & w.seq = hseq then
      hrx := HR_EVENT;
      hevpos := 0;
      undefine hhunt;
    elsif hhunt = 1 & w.kind = K_S1 then
      hhunt := 2;
    elsif hhunt = 2 & w.kind = K_S2 then
      hhunt := 3;
    elsif w.kind = K_S0 then
      hhunt := 1;
      hseq := w.seq;
    else
      hhunt := 0;
      undefine hseq;
    endif;
  case HR_EVENT:
    switch hevpos
    case 0:
      assert w.kind = K_EVT "the host took something other than the loss event after a loss";
      hbad := w.bad;
      hevpos := 1;
    case 1:
      assert w.kind = K_EVTA "loss event malformed";
      hbad := hbad | w.bad;
      hevnone := w.none;
      hevframe := w.frame;
      if !w.none then hevcut := w.cut; hevtag := w.tag; endif;
      hevpos := 2;
    case 2:
      assert w.kind = K_EVTB "loss event malformed";
      hbad := hbad | w.bad;
      assert w.none = hevnone & (w.none | w.tag = hevtag) "loss event words name different transfers";
      hevpos := 3;
    case 3:
      assert w.kind = K_EVTC "loss event without its CRC";
      -- bug 20 lets the host take a frame whose CRC failed
      if (hbad | w.bad) & BUG != 20 then
        host_rejects();
      else
        host_event();
      endif;
    endswitch;
  case HR_NORMAL:
    if hrpos = 0 & w.kind = K_S0 then
      -- the card refused a request on its CRC and restarts with its sync frame
      hrx := HR_HUNT;
      hhunt := 1;
      hseq := w.seq;
      notice := true;
    else
      assert nin > 0 "the host received a word it did not ask for";
      t := inflight[0];
      if hrpos = 0 then
        assert w.kind = K_RHDR "the host expected a response header";
        assert w.tag = t & w.op = script[t].op "response out of order";
        assert script[t].expect = ST_ANY | w.status = script[t].expect
               | (w.status = ST_SDRAM & maxfault > 0 & script[t].op = OP_MW) "unexpected response status";
        hstatus := w.status;
        hbad := w.bad;
        hrpos := 1;
        undefine hdata;
      elsif hrpos = response_words(t) then
        assert w.kind = K_RCRC "the host expected the response CRC";
        if (hbad | w.bad) & BUG != 20 then
          host_rejects();
        else
          host_accepts(t);
        endif;
      elsif script[t].op = OP_RR then
        assert w.kind = K_RDATA "the host expected response data";
        hbad := hbad | w.bad;
        -- status word: count the run only once the volume is the host's
        hdata[0] := (w.vol = VS_HOST) ? w.runs : 0;
        hpend := w.pend;
        hrpos := hrpos + 1;
      elsif hrpos <= script[t].len then
        assert w.kind = K_RDATA "the host expected response data";
        hbad := hbad | w.bad;
        n := hrpos - 1;
        hdata[n] := w.value;
        hrpos := hrpos + 1;
      else
        assert w.kind = K_RTRL & w.tag = t "the host expected the read trailer";
        hbad := hbad | w.bad;
        htstatus := w.status;
        htcount := w.count;
        hrpos := hrpos + 1;
      endif;
    endif;
  endswitch;
end;


-- card receives

procedure frame_error();
begin
  -- refused on its CRC, the transfer is cut and the parser reports a loss as the reset pin does
  cframe := true;
  framed := true;
  framed_tag := ctag;
  stopped := true;
  mon_lost := true;
end;

procedure header_check_fails();
begin
  hfail := true;
  framed_header := true;
  frame_error();
end;

rule "card takes a word"
  clk_run & !hold() & rxn > 0
  & (ph = PH_HUNT | ph = PH_HDR | ph = PH_ADDR | ph = PH_HCHK | ph = PH_WDATA | ph = PH_CRC
     | (ph = PH_PAY & (!accept | cerr | !wfifo_full)))
==>
var w : word_t;
var b : buf_t;
begin
  w := rx_pop();
  if ph != PH_HUNT & w.bad then cbad := true; endif;
  switch ph
  case PH_HUNT:
    if chunt = 3 & w.kind = K_S0 & (BUG = 8 | w.seq = cseq) then
      ph := PH_HDR;
      undefine chunt;
      ev_pending := false;
      undefine evnone; undefine evcut; undefine evtag; undefine evframe;
      undefine evrnone; undefine evrcut; undefine evrtag;
      framed := false;
      undefine framed_tag;
      framed_header := false;
    elsif chunt = 1 & w.kind = K_S1 then
      chunt := 2;
    elsif chunt = 2 & w.kind = K_S2 then
      chunt := 3;
    elsif w.kind = K_S0 & (BUG = 8 | w.seq = cseq) then
      chunt := 1;
    else
      chunt := 0;
    endif;
  case PH_HDR:
    assert w.kind = K_HDR "bad frame: the card lost the frame boundary";
    cop := w.op;
    ctag := w.tag;
    taken := true;
    last_tag := w.tag;
    last_failed := false;
    clen := w.len;
    whole := false;
    ph := PH_ADDR;
  case PH_ADDR:
    assert w.kind = K_ADDR "bad frame: address expected";
    if cop = OP_RW then
      creg := w.reg;
      ph := PH_WDATA;
    elsif cop = OP_RR then
      creg := w.reg;
      ph := PH_CRC;
    elsif cop = OP_MR then
      cregion := w.region;
      coff := w.off;
      ph := PH_CRC;
    else
      cregion := w.region;
      coff := w.off;
      hpass := false;
      ph := PH_HCHK;
    endif;
  case PH_HCHK:
    assert w.kind = K_HCHK "bad frame: header check word expected";
    -- bug 21 acts on the header check only after the first payload word has moved
    if cbad & BUG != 21 then
      header_check_fails();
    else
      if BUG = 21 then hlate := cbad; else hpass := true; endif;
      -- ownership is checked once, before any data moves
      if cregion = RG_VOL then
        accept := vol != VS_ENGINE;
      else
        accept := bufst[buf_of(cregion)] = BS_HOST;
      endif;
      cstatus := accept ? ST_OK : ST_REFUSED;
      rcount := 0;
      if accept then
        dma_w_active := true;
        written := 0;
      endif;
      ph := PH_PAY;
    endif;
  case PH_WDATA:
    assert w.kind = K_DATA "bad frame: register data expected";
    cvalue := w.value;
    ph := PH_CRC;
  case PH_PAY:
    assert w.kind = K_DATA "bad frame: payload expected";
    -- after the sdram crossing has closed, the rest of the payload is taken and dropped here
    if accept & !cerr then
      wfifo_full := true;
      wfifo_val := w.value;
    endif;
    rcount := rcount + 1;
    if rcount = clen then ph := PH_CRC; endif;
    if BUG = 21 & rcount = 1 then
      if hlate then header_check_fails(); else hpass := true; endif;
      undefine hlate;
    endif;
  case PH_CRC:
    assert w.kind = K_CRC "bad frame: request CRC expected";
    -- bug 19 executes the request although its CRC failed
    if cbad & BUG != 19 then
      frame_error();
    else
      -- the transfer takes effect only now
      whole := true;
      switch cop
      case OP_RW, OP_RR:
        req_pending := true;
        ph := PH_EXEC;
      case OP_MR:
        if cregion = RG_VOL then accept := vol != VS_ENGINE; else accept := true; endif;
        cstatus := accept ? ST_OK : ST_REFUSED;
        if accept then
          rd_active := true;
          rd_count := 0;
          rd_region := cregion;
          rd_off := coff;
          rd_len := clen;
        endif;
        rpos := 0;
        ph := PH_RESP;
      case OP_MW:
        if accept then
          ph := PH_EXEC;
        else
          -- a refused write moves no data, so it is complete here
          order_check(ctag);
          rpos := 0;
          ph := PH_RESP;
        endif;
      endswitch;
    endif;
  endswitch;
end;

rule "card response ready"
  clk_run & !hold() & ph = PH_EXEC
  & ((cop = OP_MW & (dma_done | cerr)) | (cop != OP_MW & rsp_ready))
==>
begin
  if cop = OP_MW & (cerr | dma_err) then
    -- a failed write is answered with the error and marks its buffer like a cut write
    cstatus := ST_SDRAM;
    fail_write();
  endif;
  dma_done := false;
  dma_err := false;
  rsp_ready := false;
  rpos := 0;
  ph := PH_RESP;
end;

rule "card sends a response word"
  clk_run & !hold() & ph = PH_RESP & txn < TXDEPTH & !trail
  & (rpos = 0 | cop != OP_MR | rpos > clen | rfifo_full | rd_err)
==>
var w : word_t;
var last : boolean;
begin
  undefine w;
  w.bad := false;
  if rpos = 0 then
    w.kind := K_RHDR;
    w.op := cop;
    w.tag := ctag;
    w.len := clen;
    w.status := cstatus;
    last := !(cop = OP_RR | (cop = OP_MR & cstatus = ST_OK));
    if BUG = 1 & cop = OP_MR & cstatus = ST_OK then
      -- planted: next transfer is taken while the read still runs
      trail := true;
      trail_left := clen + 2;
      trail_tag := ctag;
      last := true;
    endif;
  elsif cop = OP_RR then
    w.kind := K_RDATA;
    w.vol := rsp_vol;
    w.runs := rsp_runs;
    w.pend := rsp_pend;
    last := true;
  elsif rpos <= clen then
    w.kind := K_RDATA;
    if rfifo_full then
      w.value := rfifo_val;
      rfifo_full := false;
      undefine rfifo_val;
    else
      -- the header went out before the data was read, so a failed read is padded
      w.value := 0;
    endif;
    if rpos = clen then
      rd_active := false;
      undefine rd_count; undefine rd_region; undefine rd_off; undefine rd_len;
    endif;
    last := false;
  else
    -- the trailer carries the outcome of the read and its count of good words
    w.kind := K_RTRL;
    w.tag := ctag;
    if rd_err & BUG != 12 then
      w.status := ST_SDRAM;
      w.count := (BUG = 13 & rd_good < clen) ? rd_good + 1 : rd_good;
    else
      w.status := ST_OK;
      w.count := clen;
    endif;
    rd_err := false;
    undefine rd_good;
    last := true;
  endif;
  tx_push(w);
  if last & trail then
    ph := PH_HDR;
    clear_transfer();
    undefine rsp_vol; undefine rsp_runs; undefine rsp_pend;
  elsif last then
    ph := PH_RCRC;
  else
    rpos := rpos + 1;
  endif;
end;

rule "card sends the response CRC"
  clk_run & !hold() & ph = PH_RCRC & txn < TXDEPTH
==>
var w : word_t;
begin
  undefine w;
  w.bad := false;
  w.kind := K_RCRC;
  tx_push(w);
  ph := PH_HDR;
  clear_transfer();
  undefine rsp_vol; undefine rsp_runs; undefine rsp_pend;
end;

rule "card sends trailing read data"
  trail & clk_run & !hold() & txn < TXDEPTH & (rfifo_full | trail_left <= 2)
==>
var w : word_t;
begin
  undefine w;
  w.bad := false;
  if trail_left = 1 then
    w.kind := K_RCRC;
    trail := false;
    undefine trail_left;
    undefine trail_tag;
  elsif trail_left = 2 then
    w.kind := K_RTRL;
    w.tag := trail_tag;
    w.status := ST_OK;
    w.count := rd_len;
    trail_left := 1;
    undefine rd_region; undefine rd_off; undefine rd_len;
  else
    w.kind := K_RDATA;
    w.value := rfifo_val;
    rfifo_full := false;
    undefine rfifo_val;
    trail_left := trail_left - 1;
    if trail_left = 2 then
      rd_active := false;
      undefine rd_count;
    endif;
  endif;
  tx_push(w);
end;


-- ctrl register side

rule "ctrl executes a register request"
  req_pending
  & !(BUG = 3 & creg = REG_START & cop = OP_RW & (vol != VS_FREE | eng_busy))
==>
var b : buf_t;
begin
  req_pending := false;
  rsp_ready := true;
  cstatus := ST_OK;
  if cop = OP_RR then
    rsp_vol := vol;
    rsp_runs := runs;
    rsp_pend := pending;
  else
    assert !dma_w_active & !wfifo_full & !rd_active & !trail
      "register write took effect with an earlier SDRAM access in flight";
    order_check(ctag);
    b := cvalue;
    switch creg
    case REG_COMMIT:
      if bufst[b] = BS_HOST & !mark[b] then
        if script[ctag].check then
          for i : off_t do
            assert mem[b][i] = script[ctag].data[i] "committed buffer differs from the host's last write";
          endfor;
        endif;
        for i : off_t do
          assert !hole[b][i] "committed buffer holds a word that a cut write left behind";
        endfor;
        bufst[b] := BS_COMMITTED;
        committed[b] := mem[b];
      elsif bufst[b] = BS_HOST then
        cstatus := ST_INCOMPLETE;
      else
        cstatus := ST_REFUSED;
      endif;
    case REG_START:
      if bufst[b] = BS_COMMITTED & !pending then
        pending := true;
        pbuf := b;
      else
        cstatus := ST_REFUSED;
      endif;
    case REG_RELEASE:
      if vol = VS_HOST then vol := VS_FREE; endif;
    endswitch;
  endif;
end;


-- dma

rule "dma writes a word"
  wfifo_full & dma_w_active & !(BUG = 17 & dma_err)
==>
var b : buf_t;
begin
  assert accept "payload of a refused write moved";
  if !hpass then hmoved := true; endif;
  if dma_err then
    -- after an error the rest of the payload is taken from the crossing and dropped
    if cregion != RG_VOL then
      hole[buf_of(cregion)][coff + written] := true;
    endif;
  elsif cregion = RG_VOL then
    assert vol != VS_ENGINE "memory write landed in the engine's volume";
    vmem[coff + written] := wfifo_val;
  else
    b := buf_of(cregion);
    assert bufst[b] = BS_HOST "memory write landed in a committed or active buffer";
    mem[b][coff + written] := wfifo_val;
    -- a corrupted payload word is forwarded before the CRC, and stays a hole until rewritten
    hole[b][coff + written] := wfifo_val = GARBAGE;
  endif;
  written := written + 1;
  wfifo_full := false;
  undefine wfifo_val;
end;

procedure dma_write_ends();
begin
  assert whole | mon_lost "a write completion arrived while the parser still forwarded the payload";
  dma_w_active := false;
  undefine written;
  dma_done := true;
end;

rule "dma write done"
  dma_w_active & !wfifo_full & whole & written = clen
==>
var b : buf_t;
begin
  if cregion != RG_VOL & !dma_err then
    b := buf_of(cregion);
    -- a write from at or below the low end raises it past its last word, and an empty mark clears
    if mark[b] & (BUG = 6 | (coff <= mlo[b] & coff + clen > mlo[b])) then
      mlo[b] := coff + clen;
      if BUG = 6 | mlo[b] >= mhi[b] then
        mark[b] := false;
        undefine mlo[b];
        undefine mhi[b];
      endif;
    endif;
  endif;
  if !dma_err then order_check(ctag); endif;
  dma_write_ends();
end;

rule "sdram error in a write"
  dma_w_active & !dma_err & faults < maxfault
==>
begin
  faults := faults + 1;
  dma_err := true;
  if BUG = 14 then
    -- planted: the dma reports the error at once instead of taking the rest of the payload
    if cregion != RG_VOL then
      for i : off_t do
        if coff + written <= i & i < coff + clen then hole[buf_of(cregion)][i] := true; endif;
      endfor;
    endif;
    dma_write_ends();
  endif;
end;

rule "sdram error in a read"
  rd_active & !rd_err & faults < maxfault
==>
begin
  faults := faults + 1;
  rd_err := true;
  rd_good := rd_count;
end;

rule "sdram reset"
  faults < maxfault & (dma_w_active | dma_done | rd_active | (ph = PH_PAY & accept))
==>
begin
  -- both sides of the dma crossings are cleared, and the parser sees the crossing close
  faults := faults + 1;
  if dma_w_active & cregion != RG_VOL then
    for i : off_t do
      if coff + written <= i & i < coff + clen then hole[buf_of(cregion)][i] := true; endif;
    endfor;
  endif;
  if dma_w_active | dma_done | (ph = PH_PAY & accept) then
    cerr := true;
    if BUG = 16 & ph = PH_PAY then
      -- planted: the parser answers at once and leaves the rest of the payload in the chip
      rpos := 0;
      ph := PH_EXEC;
    endif;
  endif;
  dma_w_active := false; dma_done := false; undefine written; dma_err := false;
  wfifo_full := false; undefine wfifo_val;
  if rd_active then
    rd_err := true;
    rd_good := (ph = PH_RESP & rpos > 0) ? rpos - 1 : 0;
  endif;
  rfifo_full := false; undefine rfifo_val;
end;

rule "dma write aborted after a loss"
  dma_w_active & !wfifo_full & !whole & mon_lost
==>
var b : buf_t;
begin
  if cregion != RG_VOL then
    b := buf_of(cregion);
    if !hpass then hmarked := true; endif;
    for i : off_t do
      if coff + written <= i & i < coff + clen then hole[b][i] := true; endif;
    endfor;
    -- the mark records the whole range of the cut write
    if mark[b] then
      if coff < mlo[b] then mlo[b] := coff; endif;
      if coff + clen > mhi[b] then mhi[b] := coff + clen; endif;
    else
      mark[b] := true;
      mlo[b] := coff;
      mhi[b] := coff + clen;
    endif;
  endif;
  dma_w_active := false;
  undefine written;
  dma_err := false;
end;

rule "dma reads a word"
  rd_active & !rd_err & rd_count < rd_len & !rfifo_full
==>
begin
  if rd_region = RG_VOL then
    assert vol != VS_ENGINE "memory read of the engine's volume";
    rfifo_val := vmem[rd_off + rd_count];
  else
    rfifo_val := mem[buf_of(rd_region)][rd_off + rd_count];
  endif;
  rfifo_full := true;
  rd_count := rd_count + 1;
end;

rule "dma read stopped after a loss"
  rd_active & mon_lost
==>
begin
  rd_active := false;
  undefine rd_count;
  undefine rd_region; undefine rd_off; undefine rd_len;
  rfifo_full := false;
  undefine rfifo_val;
  rd_err := false;
  undefine rd_good;
  trail := false;
  undefine trail_left;
  undefine trail_tag;
end;


-- sequencer and engine

rule "sequencer starts the engine"
  pending & vol = VS_FREE & !eng_busy
  -- bug 7 drops the wait for a host transfer on the volume
  & (BUG = 7 | !((dma_w_active & cregion = RG_VOL) | (rd_active & rd_region = RG_VOL)))
==>
begin
  assert bufst[pbuf] = BS_COMMITTED & !mark[pbuf] "engine started on an incomplete buffer";
  bufst[pbuf] := BS_ACTIVE;
  vol := VS_ENGINE;
  eng_busy := true;
  eng_buf := pbuf;
  eng_step := 0;
  pending := false;
  undefine pbuf;
end;

rule "engine writes a volume word"
  eng_busy & eng_step < NW
==>
begin
  assert mem[eng_buf][eng_step] = committed[eng_buf][eng_step] "scan changed under the engine";
  vmem[eng_step] := mem[eng_buf][eng_step];
  eng_step := eng_step + 1;
end;

rule "engine run ends"
  eng_busy & eng_step = NW
==>
begin
  vol := VS_HOST;
  bufst[eng_buf] := BS_HOST;
  undefine committed[eng_buf];
  eng_busy := false;
  undefine eng_buf;
  undefine eng_step;
  if runs < MAXRUN then runs := runs + 1; endif;
end;


-- corrupted words

-- a corrupted word keeps its kind, length and address, so every frame keeps its boundary
ruleset i : 0..RXDEPTH-1 do
  rule "a request word is corrupted"
    i < rxn & corrupt < maxcorrupt & !rxf[i].bad & SCENARIO != 8 & SCENARIO != 9
    & (rxf[i].kind = K_HDR | rxf[i].kind = K_ADDR | rxf[i].kind = K_HCHK | rxf[i].kind = K_DATA
       | rxf[i].kind = K_CRC)
  ==>
  begin
    corrupt := corrupt + 1;
    rxf[i].bad := true;
    if rxf[i].kind = K_DATA then rxf[i].value := GARBAGE; endif;
  end;
end;

-- scenarios 8 and 9 corrupt the header, address or header check word of a memory write, and a
-- corrupted header or address may carry another length or target inside the model's memory
ruleset i : 0..RXDEPTH-1; r : region_t; o : off_t; l : len_t do
  rule "a memory write header word is corrupted"
    i < rxn & corrupt < maxcorrupt & !rxf[i].bad & (SCENARIO = 8 | SCENARIO = 9)
    & ((rxf[i].kind = K_HDR & rxf[i].op = OP_MW & r = RG_BUF0 & o = 0
        & script[rxf[i].tag].off + l <= NW)
       | (rxf[i].kind = K_ADDR & !isundefined(rxf[i].op) & l = 1 & o + rxf[i].len <= NW)
       | (rxf[i].kind = K_HCHK & r = RG_BUF0 & o = 0 & l = 1))
  ==>
  begin
    corrupt := corrupt + 1;
    rxf[i].bad := true;
    if rxf[i].kind = K_HDR then
      rxf[i].len := l;
    elsif rxf[i].kind = K_ADDR then
      rxf[i].region := r;
      rxf[i].off := o;
    endif;
  end;
end;

ruleset i : 0..TXDEPTH-1 do
  rule "a word sent by the card is corrupted"
    i < txn & rcorrupt < maxrcorrupt & !txf[i].bad
    & txf[i].kind != K_S0 & txf[i].kind != K_S1 & txf[i].kind != K_S2
  ==>
  begin
    rcorrupt := rcorrupt + 1;
    txf[i].bad := true;
    if txf[i].kind = K_RDATA & !isundefined(txf[i].value) then
      txf[i].value := GARBAGE;
    elsif txf[i].kind = K_EVTA & !txf[i].none then
      txf[i].cut := !txf[i].cut;
    endif;
  end;
end;


-- clock loss and recovery

rule "bridge clock stops"
  clk_run & losses < maxloss
==>
begin
  clk_run := false;
  losses := losses + 1;
  stopped := true;
  undefine rxf; rxn := 0;
  undefine txf; txn := 0;
  -- the host driver reports the device gone
  notice := true;
  need_sync := false;
  hrx := HR_HUNT;
  hhunt := 0;
  undefine hseq;
  hrpos := 0;
  undefine hstatus; undefine hdata; undefine hpend;
  undefine hevpos; undefine hevnone; undefine hevcut; undefine hevtag;
end;

rule "bridge reset pin asserted"
  clk_run & !mon_lost & !in_reset & losses < maxloss
==>
begin
  losses := losses + 1;
  pin_reset();
end;

rule "monitor declares the clock lost"
  !mon_lost & !toggle_alive()
==>
begin
  assert stopped "clock declared lost while it ran";
  mon_lost := true;
end;

rule "bridge clock returns"
  !clk_run & mon_lost
==>
begin
  clk_run := true;
end;

rule "bridge domain reset asserted"
  mon_lost & toggle_alive() & !in_reset & (drained() | BUG = 4)
==>
var held : boolean;
var failed : boolean;
begin
  held := ph = PH_ADDR | ph = PH_HCHK | ph = PH_WDATA | ph = PH_PAY | ph = PH_CRC | ph = PH_EXEC
          | ph = PH_RESP | ph = PH_RCRC;
  -- a write that met an sdram error is reported as not executed, so the host sends it again
  failed := false;
  if held & ph != PH_ADDR & ph != PH_HCHK & ph != PH_WDATA then
    if cop = OP_MW then
      failed := cerr | dma_err | cstatus = ST_SDRAM;
    endif;
  endif;
  if failed & ph != PH_RESP then fail_write(); endif;
  if cframe & cop = OP_MW & hfail then
    assert !hmoved "a memory write that failed its header check wrote a word";
    assert !hmarked "a memory write that failed its header check marked its buffer";
  elsif cframe & cop = OP_MW then
    if accept & cregion != RG_VOL then
      assert mark[buf_of(cregion)] "a memory write that failed its CRC left its buffer unmarked";
    endif;
  endif;
  -- an event the host has not answered with its sync frame is kept
  if ev_pending & BUG != 11 then
  elsif taken then
    evnone := false;
    evcut := (held & (!whole | failed)) | (BUG != 18 & last_failed);
    evtag := last_tag;
    evframe := cframe;
    evrnone := false;
    evrcut := held;
    evrtag := last_tag;
  elsif BUG = 10 then
    -- planted: a parser reset leaves tag 0 named as executed
    evnone := false; evcut := false; evtag := 0; evframe := false;
    evrnone := false; evrcut := false; evrtag := 0;
  else
    evnone := true; undefine evcut; undefine evtag; evframe := false;
    evrnone := true; undefine evrcut; undefine evrtag;
  endif;
  ev_pending := true;

  -- crossings are reset as a whole
  req_pending := false;
  rsp_ready := false; undefine rsp_vol; undefine rsp_runs; undefine rsp_pend;
  wfifo_full := false; undefine wfifo_val;
  dma_w_active := false; dma_done := false; undefine written; dma_err := false;
  rd_active := false; undefine rd_count;
  undefine rd_region; undefine rd_off; undefine rd_len;
  rfifo_full := false; undefine rfifo_val;
  rd_err := false; undefine rd_good;
  trail := false; undefine trail_left; undefine trail_tag;

  assert resets < MAXSEQ "more bridge resets than the model allows for";
  resets := resets + 1;
  ph := PH_RESET;
  undefine chunt;
  clear_transfer();
  taken := false;
  undefine last_tag;
  last_failed := false;
  in_reset := true;
  mon_lost := false;
  stopped := false;
end;

rule "bridge domain reset released"
  in_reset & clk_run
==>
begin
  in_reset := false;
  ph := PH_SYNC;
  spos := 0;
  cseq := resets;
end;

rule "card sends sync frame and loss event"
  ph = PH_SYNC & clk_run & !hold() & txn < TXDEPTH
==>
var w : word_t;
begin
  undefine w;
  w.bad := false;
  switch spos
  case 0, 3: w.kind := K_S0; w.seq := cseq;
  case 1: w.kind := K_S1;
  case 2: w.kind := K_S2;
  case 4: w.kind := K_EVT;
  case 5:
    w.kind := K_EVTA;
    w.none := evnone;
    w.frame := evframe;
    if !evnone then w.cut := evcut; w.tag := evtag; endif;
  case 6:
    w.kind := K_EVTB;
    w.none := evrnone;
    if !evrnone then w.cut := evrcut; w.tag := evrtag; endif;
  case 7:
    w.kind := K_EVTC;
  endswitch;
  tx_push(w);
  if spos = 7 then
    ph := PH_HUNT;
    chunt := 0;
    undefine spos;
    if BUG = 11 then
      -- planted: the event counts as delivered once it is sent
      ev_pending := false;
      undefine evnone; undefine evcut; undefine evtag; undefine evframe;
      undefine evrnone; undefine evrcut; undefine evrtag;
    endif;
  else
    spos := spos + 1;
  endif;
end;

rule "idle after the script"
  finished()
==>
begin
end;


-- properties

invariant "an engine-owned buffer is never marked incomplete"
  forall b : buf_t do bufst[b] != BS_HOST -> !mark[b] end;

invariant "the volume is the engine's exactly while it runs"
  (vol = VS_ENGINE) = eng_busy;

invariant "a request that failed its CRC went on to be executed"
  !(cbad & (req_pending | rsp_ready | ph = PH_EXEC | ph = PH_RESP | ph = PH_RCRC));

liveness "the host always completes its transfers"
  finished();

-- each scenario must reach the situations it exists for

cover "a loss cuts a memory write in its payload"
  SCENARIO = 2 | SCENARIO = 4 | (mon_lost & ph = PH_PAY & !whole);

cover "a loss finds a memory write received whole and still writing"
  SCENARIO = 2 | SCENARIO = 3 | SCENARIO = 4 | (mon_lost & dma_w_active & whole);

cover "a second loss before the host sync frame"
  SCENARIO = 4 | (ev_pending & mon_lost);

cover "the card discards a leftover payload word while hunting"
  SCENARIO = 2 | SCENARIO = 4 | (ph = PH_HUNT & rxn > 0 & rxf[0].kind = K_DATA);

cover "a loss with a volume read in flight"
  SCENARIO > 1 | (mon_lost & rd_active & rd_region = RG_VOL);

cover "a start pending while the host holds the volume"
  SCENARIO = 0 | SCENARIO = 3 | SCENARIO >= 5 | (pending & vol = VS_HOST);

cover "an engine start held for a host transfer on the volume"
  SCENARIO != 2 | (pending & vol = VS_FREE & !eng_busy
                   & ((dma_w_active & cregion = RG_VOL) | (rd_active & rd_region = RG_VOL)));

cover "a write refused because the engine owns the buffer"
  SCENARIO != 2 | (ph = PH_PAY & !accept & bufst[0] = BS_ACTIVE);

cover "a start refused while another is pending"
  SCENARIO != 2 | (rsp_ready & cop = OP_RW & creg = REG_START & cstatus = ST_REFUSED);

cover "a commit refused on an incomplete buffer"
  SCENARIO != 3 | (rsp_ready & cop = OP_RW & creg = REG_COMMIT & cstatus = ST_INCOMPLETE);

cover "a write raises the low end of a mark without clearing it"
  SCENARIO != 3 | (mark[0] & mlo[0] > 0);

cover "an sdram error in the payload of a write"
  (SCENARIO != 3 & SCENARIO != 5) | (dma_err & ph = PH_PAY & !whole);

cover "an sdram reset in the payload of a write"
  (SCENARIO != 3 & SCENARIO != 5) | (cerr & ph = PH_PAY & !whole);

cover "a write answered with the sdram error"
  (SCENARIO != 3 & SCENARIO != 5) | (ph = PH_RESP & cop = OP_MW & cstatus = ST_SDRAM);

cover "a read padded after good words"
  SCENARIO != 5 | (rd_err & rd_good > 0 & ph = PH_RESP & rpos > rd_good & rpos <= clen & !rfifo_full);

cover "a read failed before any data word"
  SCENARIO != 5 | (rd_err & rd_good = 0 & ph = PH_RESP & rpos <= 1);

cover "a loss with a buffer read in flight"
  SCENARIO != 5 | (mon_lost & rd_active & rd_region != RG_VOL);

cover "a loss after the read data, before the trailer"
  SCENARIO != 5 | (mon_lost & ph = PH_RESP & cop = OP_MR & rpos = clen + 1);

cover "a write fails its CRC with a COMMIT and a START pipelined behind it"
  SCENARIO != 6 | (cframe & ctag = 0 & hst[1] = HT_SENT & hst[2] = HT_SENT);

cover "a memory write fails its CRC after forwarding a corrupted word"
  SCENARIO != 6 | (cframe & cop = OP_MW & exists i : off_t do mem[0][i] = GARBAGE end);

cover "a register write fails its CRC"
  SCENARIO != 6 | (cframe & cop = OP_RW);

cover "a memory read fails its CRC"
  SCENARIO != 6 | (cframe & cop = OP_MR);

cover "a clock stop before the host has answered a CRC failure"
  SCENARIO != 6 | (framed & !clk_run);

cover "the host rejects a read response"
  SCENARIO != 7 | rejected_read;

cover "the host rejects a write response"
  SCENARIO != 7 | rejected_write;

cover "the host rejects a loss event"
  SCENARIO != 7 | rejected_event;

cover "a memory write fails its header check with a COMMIT and a START pipelined behind it"
  SCENARIO != 8 | (framed_header & framed_tag = 0 & hst[1] = HT_SENT & hst[2] = HT_SENT);

cover "a header check fails on a changed length"
  (SCENARIO != 8 & SCENARIO != 9) | (hfail & clen != script[ctag].len);

cover "a header check fails on an address moved into the other scan buffer"
  SCENARIO != 8 | (hfail & cregion = RG_BUF1 & script[ctag].region = RG_BUF0);

cover "a header check fails on an address moved into the free volume"
  SCENARIO != 8 | (hfail & cregion = RG_VOL & vol = VS_FREE);

cover "a header check fails on an address moved into the held volume"
  SCENARIO != 9 | (hfail & cregion = RG_VOL & script[ctag].region != RG_VOL & vol = VS_HOST);

cover "a header check fails on a write into the held volume"
  SCENARIO != 9 | (hfail & script[ctag].region = RG_VOL & vol = VS_HOST);

cover "a header check fails with its length and address unchanged"
  (SCENARIO != 8 & SCENARIO != 9)
  | (hfail & clen = script[ctag].len & cregion = script[ctag].region & coff = script[ctag].off);

cover "a clock stop before the host has answered a header check failure"
  (SCENARIO != 8 & SCENARIO != 9) | (framed_header & !clk_run);
