-- ---------------------------------------------------------------------------
-- write_scheduler.m : DDR4 write scheduler pipeline, cycle by cycle
-- ---------------------------------------------------------------------------

-- ---------------------------------------------------------------------------
-- Sizes and scaled timings (cycles)
-- ---------------------------------------------------------------------------
-- Every timing is scaled down so that the counters stay small. The relations
-- between them follow the default values.
const
  RANK_COUNT   : 2;
  BANK_COUNT   : 2;
  FRAME_COUNT  : 2;
  SLOT_COUNT   : 2;
  BURST_COUNT  : 2;
  BEAT_COUNT   : 2;
  WORD_COUNT   : BURST_COUNT * BEAT_COUNT;

  T_RCD        : 2;
  T_RAS        : 4;
  T_WREC       : 3;
  T_RP         : 2;
  T_RFC        : 3;
  T_CCD        : 2;
  T_RRD_S      : 1;
  T_RRD_L      : 2;
  T_MRD        : 1;
  T_MOD        : 2;
  T_ZQ         : 4;
  T_XPR        : 2;
  WRLAT        : 5;
  -- Largest value any counter can hold: every counter restarts at it after
  -- a core reset.
  T_MAX        : 4;
  -- Cycles from a refresh falling due to the REF of the last ready rank: one
  -- frame (ACT wait, tRCD, bursts, write recovery, precharge, tRP), then an
  -- APB command with tZQinit, then one REF per rank.
  REFRESH_BOUND : T_RRD_L + T_RCD + (BURST_COUNT - 1) * T_CCD + T_WREC + 1
                  + T_RP + T_ZQ + 1 + 1 + RANK_COUNT + 4;

-- ---------------------------------------------------------------------------
-- Types
-- ---------------------------------------------------------------------------
type
  rank_t    : 0..RANK_COUNT-1;
  bank_t    : 0..BANK_COUNT-1;
  frame_t   : 0..FRAME_COUNT-1;
  slot_t    : 0..SLOT_COUNT-1;
  fill_t    : 0..SLOT_COUNT;
  burst_t   : 0..BURST_COUNT-1;
  beat_t    : 0..BEAT_COUNT-1;
  word_t    : 0..WORD_COUNT-1;
  words_t   : 0..WORD_COUNT;
  count_t   : 0..T_MAX;
  pipe_t    : 0..WRLAT-4;
  since_t   : 0..T_MAX;
  due_t     : 0..REFRESH_BOUND+1;

  phase_t : enum {
    phase_recover_wait,
    phase_recover_prea,
    phase_idle,
    phase_refresh,
    phase_command,
    phase_activate,
    phase_write,
    phase_precharge,
    phase_drain
  };

  op_t : enum { op_none, op_act, op_wr, op_pre, op_prea, op_ref, op_mrs, op_zqcl };

  command_rec : record
    op     : op_t;
    rank   : rank_t;
    bank   : bank_t;
    frame  : frame_t;
    burst  : burst_t;
  end;

  data_rec : record
    valid  : boolean;
    frame  : frame_t;
    word   : word_t;
  end;

  frame_rec : record
    id     : frame_t;
    rank   : rank_t;
    bank   : bank_t;
  end;

  -- scheduler registers, core reset
  sched_rec : record
    phase        : phase_t;
    burst        : 0..BURST_COUNT;
    cursor       : rank_t;
    owed         : boolean;
    rank_wait    : array [rank_t] of count_t;
    rank_mod     : array [rank_t] of count_t;
    zq_pending   : array [rank_t] of boolean;
    rrd_s        : count_t;
    rrd_l        : count_t;
    last_rank    : rank_t;
    last_bank    : bank_t;
    trcd         : count_t;
    tras         : count_t;
    wrec         : count_t;
    trp          : count_t;
    ccd          : count_t;
    command      : boolean;
    command_op   : op_t;
    command_rank : rank_t;
    issue        : command_rec;
    wr_pipe      : array [pipe_t] of boolean;
    read_on      : boolean;
    read_burst   : burst_t;
    read_beat    : beat_t;
    data_burst   : burst_t;
    rdata        : data_rec;
    wdata        : data_rec;
    release      : boolean;
    target       : frame_rec;
  end;

  bank_check_rec : record
    open      : boolean;
    frame     : frame_t;
    since_act : since_t;
    since_wr  : since_t;
    since_pre : since_t;
  end;

  rank_check_rec : record
    bank      : array [bank_t] of bank_check_rec;
    since_ref : since_t;
    since_mrs : since_t;
    since_zq  : since_t;
    since_xpr : since_t;
    since_act : since_t;
    last_bank : bank_t;
  end;

  expect_rec : record
    valid  : boolean;
    delay  : 0..WRLAT + BEAT_COUNT;
    frame  : frame_t;
    burst  : burst_t;
  end;

-- ---------------------------------------------------------------------------
-- State
-- ---------------------------------------------------------------------------
var
  sched        : sched_rec;

  -- por domain
  rank_ready   : array [rank_t] of boolean;
  mrs_seen     : array [rank_t] of boolean;

  -- DFI output row
  pin_command  : command_rec;
  pin_data     : data_rec;

  -- write buffer
  slot_fill    : fill_t;
  slot         : array [slot_t] of frame_rec;
  frames_sent  : 0..FRAME_COUNT;

  -- firmware
  host_step    : 0..4;
  extra_mrs    : boolean;

  -- DRAM checker
  dram         : array [rank_t] of rank_check_rec;
  expect       : array [0..1] of expect_rec;
  written      : array [frame_t] of words_t;
  next_burst   : array [frame_t] of 0..BURST_COUNT;
  since_due    : due_t;
  due          : boolean;
  refreshed    : array [rank_t] of boolean;
  resets_left  : 0..1;

-- ---------------------------------------------------------------------------
-- Counter helpers
-- ---------------------------------------------------------------------------
function Ready(c: count_t): boolean;
begin
  return c <= 1;
end;

function Down(c: count_t): count_t;
begin
  if c = 0 then return 0; else return c - 1; end;
end;

function Older(c: since_t): since_t;
begin
  if c = T_MAX then return T_MAX; else return c + 1; end;
end;

-- ---------------------------------------------------------------------------
-- Scheduler reset
-- ---------------------------------------------------------------------------
procedure SchedulerReset();
begin
  sched.phase := phase_recover_wait;
  sched.burst := 0;
  sched.cursor := 0;
  sched.owed := false;
  for r: rank_t do
    sched.rank_wait[r] := T_MAX;
    sched.rank_mod[r] := T_MAX;
    sched.zq_pending[r] := false;
  end;
  sched.rrd_s := T_MAX;
  sched.rrd_l := T_MAX;
  sched.last_rank := 0;
  sched.last_bank := 0;
  sched.trcd := T_MAX;
  sched.tras := T_MAX;
  sched.wrec := T_MAX;
  sched.trp := T_MAX;
  sched.ccd := T_MAX;
  sched.command := false;
  undefine sched.command_op;
  undefine sched.command_rank;
  undefine sched.issue;
  sched.issue.op := op_none;
  for k: pipe_t do
    sched.wr_pipe[k] := false;
  end;
  sched.read_on := false;
  undefine sched.read_burst;
  undefine sched.read_beat;
  sched.data_burst := 0;
  undefine sched.rdata;
  sched.rdata.valid := false;
  undefine sched.wdata;
  sched.wdata.valid := false;
  sched.release := false;
  undefine sched.target;
end;

-- ---------------------------------------------------------------------------
-- Scheduler wait table
-- ---------------------------------------------------------------------------
function RankFree(s: sched_rec; r: rank_t): boolean;
begin
  return Ready(s.rank_wait[r]) & Ready(s.rank_mod[r]) & Ready(s.trp);
end;

function MayActivate(s: sched_rec; r: rank_t; b: bank_t): boolean;
begin
  return RankFree(s, r)
       & (r != s.last_rank
          | (b = s.last_bank & Ready(s.rrd_l))
          | (b != s.last_bank & Ready(s.rrd_s)));
end;

function PipeEmpty(s: sched_rec): boolean;
begin
  return !(exists k: pipe_t do s.wr_pipe[k] end)
       & !s.read_on & !s.rdata.valid;
end;

function AllCountersReady(s: sched_rec): boolean;
begin
  return forall r: rank_t do Ready(s.rank_wait[r]) & Ready(s.rank_mod[r]) end
       & Ready(s.rrd_s) & Ready(s.rrd_l) & Ready(s.trcd) & Ready(s.tras)
       & Ready(s.wrec) & Ready(s.trp) & Ready(s.ccd);
end;

-- ---------------------------------------------------------------------------
-- One clock cycle of the scheduler
-- ---------------------------------------------------------------------------
procedure Issue(op: op_t; f: frame_rec);
begin
  sched.issue.op := op;
  sched.issue.rank := f.rank;
  sched.issue.bank := f.bank;
  sched.issue.frame := f.id;
end;

procedure IssueRank(op: op_t; r: rank_t);
begin
  sched.issue.op := op;
  sched.issue.rank := r;
end;

procedure SchedulerCycle(tick: boolean);
var
  old   : sched_rec;
  start : boolean;
  last  : pipe_t;
begin
  old := sched;
  undefine sched.issue;
  sched.issue.op := op_none;
  sched.release := false;

  -- counters
  for r: rank_t do
    sched.rank_wait[r] := Down(old.rank_wait[r]);
    sched.rank_mod[r] := Down(old.rank_mod[r]);
  end;
  sched.rrd_s := Down(old.rrd_s);
  sched.rrd_l := Down(old.rrd_l);
  sched.trcd := Down(old.trcd);
  sched.tras := Down(old.tras);
  sched.wrec := Down(old.wrec);
  sched.trp := Down(old.trp);
  sched.ccd := Down(old.ccd);

  -- rank flags
  for r: rank_t do
    if old.zq_pending[r] & Ready(old.rank_wait[r]) then
      rank_ready[r] := true;
      sched.zq_pending[r] := false;
    end;
  end;

  -- refresh interval
  if tick then
    sched.owed := true;
  end;

  -- write data: buffer read, then data and check registers
  last := WRLAT - 4;
  start := old.wr_pipe[last];
  for k: pipe_t do
    if k = 0 then
      sched.wr_pipe[k] := old.issue.op = op_wr;
    else
      sched.wr_pipe[k] := old.wr_pipe[k-1];
    end;
  end;
  if start then
    sched.read_on := true;
    sched.read_burst := old.data_burst;
    sched.read_beat := 0;
    if old.data_burst = BURST_COUNT - 1 then
      sched.data_burst := 0;
    else
      sched.data_burst := old.data_burst + 1;
    end;
  elsif old.read_on & old.read_beat < BEAT_COUNT - 1 then
    sched.read_beat := old.read_beat + 1;
  else
    sched.read_on := false;
    undefine sched.read_burst;
    undefine sched.read_beat;
  end;
  if old.read_on then
    if slot_fill = 0 then
      error "write buffer read with no frame in the slot";
    end;
    sched.rdata.valid := true;
    sched.rdata.frame := slot[0].id;
    sched.rdata.word := old.read_burst * BEAT_COUNT + old.read_beat;
  else
    undefine sched.rdata;
    sched.rdata.valid := false;
  end;
  sched.wdata := old.rdata;

  -- command
  if old.phase = phase_recover_wait then
    if AllCountersReady(old) then
      sched.phase := phase_recover_prea;
      sched.cursor := 0;
    end;

  elsif old.phase = phase_recover_prea then
    if rank_ready[old.cursor] then
      IssueRank(op_prea, old.cursor);
      sched.trp := T_RP;
    end;
    if old.cursor = RANK_COUNT - 1 then
      sched.phase := phase_refresh;
      sched.cursor := 0;
    else
      sched.cursor := old.cursor + 1;
    end;

  elsif old.phase = phase_idle then
    if old.owed then
      sched.phase := phase_refresh;
      sched.cursor := 0;
    elsif old.command then
      sched.phase := phase_command;
    elsif slot_fill > 0 & rank_ready[0] & rank_ready[1] & !old.release then
      sched.phase := phase_activate;
      sched.burst := 0;
      sched.target := slot[0];
    end;

  elsif old.phase = phase_refresh then
    if !rank_ready[old.cursor] | RankFree(old, old.cursor) then
      if rank_ready[old.cursor] then
        IssueRank(op_ref, old.cursor);
        sched.rank_wait[old.cursor] := T_RFC;
      end;
      if old.cursor = RANK_COUNT - 1 then
        sched.phase := phase_idle;
        sched.cursor := 0;
        sched.owed := tick;
      else
        sched.cursor := old.cursor + 1;
      end;
    end;

  elsif old.phase = phase_command then
    if Ready(old.rank_wait[old.command_rank]) & Ready(old.trp)
       & (old.command_op = op_mrs | Ready(old.rank_mod[old.command_rank])) then
      IssueRank(old.command_op, old.command_rank);
      if old.command_op = op_mrs then
        sched.rank_wait[old.command_rank] := T_MRD;
        sched.rank_mod[old.command_rank] := T_MOD;
        mrs_seen[old.command_rank] := true;
      else
        sched.rank_wait[old.command_rank] := T_ZQ;
        sched.zq_pending[old.command_rank] := mrs_seen[old.command_rank];
      end;
      sched.command := false;
      undefine sched.command_op;
      undefine sched.command_rank;
      sched.phase := phase_idle;
    end;

  elsif old.phase = phase_activate then
    if MayActivate(old, old.target.rank, old.target.bank) then
      Issue(op_act, old.target);
      sched.rrd_s := T_RRD_S;
      sched.rrd_l := T_RRD_L;
      sched.last_rank := old.target.rank;
      sched.last_bank := old.target.bank;
      sched.trcd := T_RCD;
      sched.tras := T_RAS;
      sched.phase := phase_write;
    end;

  elsif old.phase = phase_write then
    if Ready(old.trcd) & Ready(old.ccd) then
      Issue(op_wr, old.target);
      sched.issue.burst := old.burst;
      sched.ccd := T_CCD;
      sched.wrec := T_WREC;
      if old.burst = BURST_COUNT - 1 then
        sched.phase := phase_precharge;
      else
        sched.burst := old.burst + 1;
      end;
    end;

  elsif old.phase = phase_precharge then
    if Ready(old.tras) & Ready(old.wrec) then
      Issue(op_pre, old.target);
      sched.trp := T_RP;
      sched.phase := phase_drain;
    end;

  elsif old.phase = phase_drain then
    if PipeEmpty(old) then
      sched.release := true;
      sched.phase := phase_idle;
    end;
  end;

  -- The write buffer drops its head at the end of the cycle in which the
  -- registered release reaches it.
  if old.release then
    slot[0] := slot[1];
    undefine slot[1];
    slot_fill := slot_fill - 1;
  end;
end;

-- ---------------------------------------------------------------------------
-- DRAM checker at the DFI pins
-- ---------------------------------------------------------------------------
procedure CheckCommand(c: command_rec);
var
  r : rank_t;
  b : bank_t;
begin
  if c.op = op_none then
    return;
  end;
  r := c.rank;

  -- every command
  if dram[r].since_xpr < T_XPR then
    error "command before tXPR";
  end;
  if dram[r].since_zq < T_ZQ then
    error "command during tZQinit";
  end;
  if dram[r].since_ref < T_RFC then
    error "command during tRFC";
  end;
  if c.op = op_mrs then
    if dram[r].since_mrs < T_MRD then
      error "MRS before tMRD";
    end;
  elsif dram[r].since_mrs < T_MOD then
    error "command before tMOD";
  end;

  -- bank commands
  if c.op = op_act | c.op = op_wr | c.op = op_pre then
    b := c.bank;
    if !rank_ready[r] then
      error "bank command to a rank that is not initialised";
    end;
    if c.op = op_act then
      if dram[r].bank[b].open then
        error "ACT to an open bank";
      end;
      if dram[r].bank[b].since_pre < T_RP then
        error "ACT before tRP";
      end;
      if dram[r].since_act < T_RRD_S
         | (dram[r].last_bank = b & dram[r].since_act < T_RRD_L) then
        error "ACT before tRRD";
      end;
      dram[r].bank[b].open := true;
      dram[r].bank[b].frame := c.frame;
      dram[r].bank[b].since_act := 0;
      dram[r].since_act := 0;
      dram[r].last_bank := b;
    elsif c.op = op_wr then
      if !dram[r].bank[b].open | dram[r].bank[b].frame != c.frame then
        error "WR to a bank the frame does not hold";
      end;
      if dram[r].bank[b].since_act < T_RCD then
        error "WR before tRCD";
      end;
      for q: rank_t do
        for p: bank_t do
          if dram[q].bank[p].since_wr < T_CCD then
            error "WR before tCCD";
          end;
        end;
      end;
      if next_burst[c.frame] != c.burst then
        error "burst issued out of order or twice";
      end;
      next_burst[c.frame] := c.burst + 1;
      dram[r].bank[b].since_wr := 0;
      for e: 0..1 do
        if !expect[e].valid then
          expect[e].valid := true;
          expect[e].delay := WRLAT + BEAT_COUNT - 1;
          expect[e].frame := c.frame;
          expect[e].burst := c.burst;
          return;
        end;
      end;
      error "more than two bursts in flight";
    else
      if dram[r].bank[b].open then
        if dram[r].bank[b].since_act < T_RAS then
          error "PRE before tRAS";
        end;
        if dram[r].bank[b].since_wr < T_WREC then
          error "PRE before write recovery";
        end;
      end;
      dram[r].bank[b].open := false;
      undefine dram[r].bank[b].frame;
      dram[r].bank[b].since_pre := 0;
    end;

  elsif c.op = op_prea then
    for p: bank_t do
      if dram[r].bank[p].open
         & (dram[r].bank[p].since_act < T_RAS | dram[r].bank[p].since_wr < T_WREC) then
        error "PREA before tRAS or write recovery";
      end;
      dram[r].bank[p].open := false;
      undefine dram[r].bank[p].frame;
      dram[r].bank[p].since_pre := 0;
    end;

  else
    -- REF, MRS and ZQCL need every bank precharged
    for p: bank_t do
      if dram[r].bank[p].open then
        error "REF, MRS or ZQCL with a bank open";
      end;
      if dram[r].bank[p].since_pre < T_RP then
        error "REF, MRS or ZQCL before tRP";
      end;
    end;
    if c.op = op_ref then
      if !rank_ready[r] then
        error "REF to a rank that is not initialised";
      end;
      dram[r].since_ref := 0;
    elsif c.op = op_mrs then
      dram[r].since_mrs := 0;
    else
      dram[r].since_zq := 0;
    end;
  end;
end;

procedure CheckData(d: data_rec);
begin
  for e: 0..1 do
    if expect[e].valid & expect[e].delay < BEAT_COUNT then
      if !d.valid then
        error "write data missing in its slot";
      end;
      if d.frame != expect[e].frame
         | d.word != expect[e].burst * BEAT_COUNT + (BEAT_COUNT - 1 - expect[e].delay) then
        error "wrong word on the write data";
      end;
      if written[d.frame] != d.word then
        error "word written out of order or twice";
      end;
      written[d.frame] := written[d.frame] + 1;
      return;
    end;
  end;
  if d.valid then
    error "write data with no WR";
  end;
end;

procedure CheckerCycle();
begin
  -- time passes
  for r: rank_t do
    dram[r].since_ref := Older(dram[r].since_ref);
    dram[r].since_mrs := Older(dram[r].since_mrs);
    dram[r].since_zq := Older(dram[r].since_zq);
    dram[r].since_xpr := Older(dram[r].since_xpr);
    dram[r].since_act := Older(dram[r].since_act);
    for b: bank_t do
      dram[r].bank[b].since_act := Older(dram[r].bank[b].since_act);
      dram[r].bank[b].since_wr := Older(dram[r].bank[b].since_wr);
      dram[r].bank[b].since_pre := Older(dram[r].bank[b].since_pre);
    end;
  end;
  for e: 0..1 do
    if expect[e].valid then
      if expect[e].delay = 0 then
        expect[e].valid := false;
        undefine expect[e].delay;
        undefine expect[e].frame;
        undefine expect[e].burst;
      else
        expect[e].delay := expect[e].delay - 1;
      end;
    end;
  end;

  -- pins of this cycle
  CheckCommand(pin_command);
  CheckData(pin_data);

  -- refresh bound
  if due then
    if since_due > REFRESH_BOUND then
      error "refresh postponed past its bound";
    end;
    since_due := since_due + 1;
  end;
  if pin_command.op = op_ref then
    refreshed[pin_command.rank] := true;
    if forall r: rank_t do refreshed[r] end then
      due := false;
      since_due := 0;
    end;
  end;
end;

-- ---------------------------------------------------------------------------
-- Initial state: DRAM out of reset, CKE just risen on both ranks
-- ---------------------------------------------------------------------------
startstate "CKE risen"
begin
  SchedulerReset();
  sched.phase := phase_idle;
  for r: rank_t do
    sched.rank_wait[r] := T_XPR;
    sched.rank_mod[r] := 0;
    rank_ready[r] := false;
    mrs_seen[r] := false;
  end;
  sched.rrd_s := 0;
  sched.rrd_l := 0;
  sched.trcd := 0;
  sched.tras := 0;
  sched.wrec := 0;
  sched.trp := 0;
  sched.ccd := 0;
  undefine pin_command;
  pin_command.op := op_none;
  undefine pin_data;
  pin_data.valid := false;
  slot_fill := 0;
  undefine slot;
  frames_sent := 0;
  host_step := 0;
  extra_mrs := false;
  for r: rank_t do
    for b: bank_t do
      dram[r].bank[b].open := false;
      undefine dram[r].bank[b].frame;
      dram[r].bank[b].since_act := T_MAX;
      dram[r].bank[b].since_wr := T_MAX;
      dram[r].bank[b].since_pre := T_MAX;
    end;
    dram[r].since_ref := T_MAX;
    dram[r].since_mrs := T_MAX;
    dram[r].since_zq := T_MAX;
    dram[r].since_xpr := 1;
    dram[r].since_act := T_MAX;
    dram[r].last_bank := 0;
  end;
  for e: 0..1 do
    undefine expect[e];
    expect[e].valid := false;
  end;
  for f: frame_t do
    written[f] := 0;
    next_burst[f] := 0;
  end;
  since_due := 0;
  due := false;
  for r: rank_t do
    refreshed[r] := true;
  end;
  resets_left := 1;
end;

-- ---------------------------------------------------------------------------
-- One clock edge with its inputs
-- ---------------------------------------------------------------------------
-- arrive: 0 none, else 1 + rank * BANK_COUNT + bank of a new frame.
-- The firmware writes the init sequence (MRS and ZQCL to rank 0, then rank 1)
-- and later one more MRS, each at any cycle after the previous command has
-- issued.
ruleset arrive: 0..RANK_COUNT*BANK_COUNT; tick: boolean; host: boolean; core_reset: boolean do
  rule "clock edge"
    (arrive = 0 | (slot_fill < SLOT_COUNT & frames_sent < FRAME_COUNT))
    & (!tick | (!due & (rank_ready[0] | rank_ready[1])))
    & (!host | (!sched.command & (host_step < 4 | !extra_mrs)))
    & (!core_reset | resets_left > 0)
  ==>
  var
    position : fill_t;
  begin
    CheckerCycle();
    if tick then
      due := true;
      since_due := 0;
      for r: rank_t do
        refreshed[r] := !rank_ready[r];
      end;
    end;

    -- output row, cleared by the core reset with the scheduler
    pin_command := sched.issue;
    pin_data := sched.wdata;

    if core_reset then
      undefine pin_command;
      pin_command.op := op_none;
      undefine pin_data;
      pin_data.valid := false;
      -- The write buffer loses its frames with the core reset. Bursts already
      -- on their way are cut, so their words are not expected any more.
      resets_left := 0;
      SchedulerReset();
      slot_fill := 0;
      undefine slot;
      for e: 0..1 do
        undefine expect[e];
        expect[e].valid := false;
      end;
      for f: frame_t do
        written[f] := 0;
        next_burst[f] := 0;
      end;
      frames_sent := 0;
      due := false;
      since_due := 0;
      for r: rank_t do
        refreshed[r] := true;
      end;

      -- The firmware sees the restore aborted and starts the init sequence
      -- again at the first rank that is not ready.
      if !rank_ready[0] then
        host_step := 0;
      elsif !rank_ready[1] then
        host_step := 2;
      end;
    else
      SchedulerCycle(tick);

      -- write buffer fills
      if arrive != 0 then
        position := slot_fill;
        slot[position].id := frames_sent;
        slot[position].rank := (arrive - 1) / BANK_COUNT;
        slot[position].bank := (arrive - 1) % BANK_COUNT;
        slot_fill := slot_fill + 1;
        frames_sent := frames_sent + 1;
      end;

      -- APB command register
      if host then
        sched.command := true;
        if host_step < 4 then
          if host_step % 2 = 0 then
            sched.command_op := op_mrs;
          else
            sched.command_op := op_zqcl;
          end;
          sched.command_rank := host_step / 2;
          host_step := host_step + 1;
        else
          sched.command_op := op_mrs;
          sched.command_rank := 0;
          extra_mrs := true;
        end;
      end;
    end;
  end;
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------
invariant "one bank open at a time"
  forall r: rank_t do forall b: bank_t do
    dram[r].bank[b].open
    -> forall q: rank_t do forall p: bank_t do
         (q = r & p = b) | !dram[q].bank[p].open
       end end
  end end;

liveness "every buffered frame is written once both ranks are ready"
  slot_fill = 0 | !(rank_ready[0] & rank_ready[1]);
