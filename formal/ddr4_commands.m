-- ---------------------------------------------------------------------------
-- ddr4_commands.m : DDR4 bank and rank protocol under the write policy
-- ---------------------------------------------------------------------------

-- ---------------------------------------------------------------------------
-- Sizes
-- ---------------------------------------------------------------------------
const
  RANK_COUNT    : 2;
  BANK_COUNT    : 2;
  ROW_COUNT     : 2;
  FRAME_COUNT   : 2;
  BURST_COUNT   : 2;
  -- The four-activate window is scaled down to two ACTs so that it binds
  -- within two frames.
  FAW_ACTS      : 2;
  SLOT_COUNT    : 2;
  -- One upset per run (core reset, DRAM reset or CKE drop) at any point. Two
  -- upsets took the search past five minutes.
  UPSET_LIMIT   : 1;
  -- Commands a pending refresh may wait behind: the rest of one frame plus
  -- its precharge.
  REFRESH_BOUND : BURST_COUNT + 2;

type
  rank_t   : 0..RANK_COUNT-1;
  bank_t   : scalarset(BANK_COUNT);
  row_t    : scalarset(ROW_COUNT);
  frame_t  : 0..FRAME_COUNT-1;
  burst_t  : 0..BURST_COUNT;
  slot_t   : 0..SLOT_COUNT-1;
  fill_t   : 0..SLOT_COUNT;
  acts_t   : 0..FAW_ACTS;
  owed_t   : 0..1;
  bound_t  : 0..REFRESH_BOUND+1;

  bank_state_t : enum { bank_idle, bank_active };

  bank_rec : record
    state  : bank_state_t;
    row    : row_t;
    t_rcd  : boolean;
    t_ras  : boolean;
    t_wr   : boolean;
    t_rp   : boolean;
  end;

  rank_rec : record
    cke        : boolean;
    configured : boolean;
    calibrated : boolean;
    t_xpr      : boolean;
    t_mrd      : boolean;
    t_mod      : boolean;
    t_zq       : boolean;
    t_rfc      : boolean;
    t_rrd      : boolean;
    t_ccd      : boolean;
    faw_acts   : acts_t;
    bank       : array [bank_t] of bank_rec;
  end;

  phase_t : enum {
    phase_recover_wait,
    phase_recover_prea,
    phase_recover_rp,
    phase_recover_ref,
    phase_idle,
    phase_act,
    phase_write,
    phase_pre,
    phase_refresh,
    phase_command
  };

  command_t : enum { command_mrs, command_zqcl };

  host_step_t : enum { host_mrs, host_zqcl, host_poll };

  frame_rec : record
    rank   : rank_t;
    bank   : bank_t;
    row    : row_t;
    id     : frame_t;
  end;

-- ---------------------------------------------------------------------------
-- State
-- ---------------------------------------------------------------------------
var
  -- DRAM
  dram_reset_n  : boolean;
  dram          : array [rank_t] of rank_rec;
  written       : array [frame_t] of burst_t;
  owner         : array [rank_t] of array [bank_t] of frame_t;
  owned         : array [rank_t] of array [bank_t] of boolean;

  -- write buffer
  slot_fill     : fill_t;
  slot          : array [slot_t] of frame_rec;
  frames_sent   : 0..FRAME_COUNT;
  frame_done    : array [frame_t] of boolean;

  -- scheduler, por domain
  rank_ready    : array [rank_t] of boolean;
  mrs_seen      : array [rank_t] of boolean;

  -- scheduler, core domain
  phase         : phase_t;
  burst         : burst_t;
  rank_cursor   : rank_t;
  refresh_owed  : owed_t;
  since_due     : bound_t;
  zq_pending    : array [rank_t] of boolean;
  command_valid : boolean;
  command_kind  : command_t;
  command_rank  : rank_t;
  counters_lost : boolean;

  -- run bounds
  upsets        : 0..UPSET_LIMIT;

  -- host firmware
  host_step     : array [rank_t] of host_step_t;
  extra_mrs     : boolean;

-- ---------------------------------------------------------------------------
-- DRAM side
-- ---------------------------------------------------------------------------
procedure DramResetRank(r: rank_t);
begin
  dram[r].configured := false;
  dram[r].calibrated := false;
  dram[r].t_xpr := false;
  dram[r].t_mrd := true;
  dram[r].t_mod := true;
  dram[r].t_zq  := true;
  dram[r].t_rfc := true;
  dram[r].t_rrd := true;
  dram[r].t_ccd := true;
  dram[r].faw_acts := 0;
  for b: bank_t do
    dram[r].bank[b].state := bank_idle;
    undefine dram[r].bank[b].row;
    dram[r].bank[b].t_rcd := true;
    dram[r].bank[b].t_ras := true;
    dram[r].bank[b].t_wr  := true;
    dram[r].bank[b].t_rp  := true;
    owned[r][b] := false;
    undefine owner[r][b];
  end;
end;

function RankUsable(r: rank_t): boolean;
begin
  return dram_reset_n & dram[r].cke & dram[r].t_xpr;
end;

function RankQuiet(r: rank_t): boolean;
begin
  return forall b: bank_t do
           dram[r].bank[b].state = bank_idle & dram[r].bank[b].t_rp
         end
       & dram[r].t_rfc & dram[r].t_zq;
end;

procedure DramMrs(r: rank_t);
begin
  if !(RankUsable(r) & RankQuiet(r) & dram[r].t_mrd) then
    error "MRS not expected in this rank state";
  end;
  dram[r].configured := true;
  dram[r].t_mrd := false;
  dram[r].t_mod := false;
end;

procedure DramZqcl(r: rank_t);
begin
  if !(RankUsable(r) & RankQuiet(r) & dram[r].t_mod & dram[r].t_mrd) then
    error "ZQCL not expected in this rank state";
  end;
  dram[r].calibrated := true;
  dram[r].t_zq := false;
end;

procedure DramAct(r: rank_t; b: bank_t; row: row_t; f: frame_t);
begin
  if !(RankUsable(r) & dram[r].configured & dram[r].calibrated) then
    error "ACT to a rank that is not initialised";
  end;
  if !(dram[r].bank[b].state = bank_idle & dram[r].bank[b].t_rp) then
    error "ACT to a bank that is open or precharging";
  end;
  if !(dram[r].t_rfc & dram[r].t_zq & dram[r].t_mod & dram[r].t_rrd
       & dram[r].faw_acts < FAW_ACTS) then
    error "ACT before tRFC, tZQinit, tMOD, tRRD or tFAW";
  end;
  if owned[r][b] then
    error "bank taken by two frames";
  end;
  dram[r].bank[b].state := bank_active;
  dram[r].bank[b].row := row;
  dram[r].bank[b].t_rcd := false;
  dram[r].bank[b].t_ras := false;
  dram[r].t_rrd := false;
  dram[r].faw_acts := dram[r].faw_acts + 1;
  owned[r][b] := true;
  owner[r][b] := f;
end;

procedure DramWrite(r: rank_t; b: bank_t; row: row_t; f: frame_t; n: burst_t);
begin
  if !(RankUsable(r) & dram[r].bank[b].state = bank_active) then
    error "WR to a closed bank";
  end;
  if !(dram[r].bank[b].t_rcd & dram[r].t_ccd) then
    error "WR before tRCD or tCCD";
  end;
  if dram[r].bank[b].row != row | !owned[r][b] | owner[r][b] != f then
    error "WR into a row another frame opened";
  end;
  if written[f] != n then
    error "burst written out of order or twice";
  end;
  written[f] := n + 1;
  dram[r].bank[b].t_wr := false;
  dram[r].t_ccd := false;
end;

procedure DramPrecharge(r: rank_t; b: bank_t);
begin
  if !RankUsable(r) then
    error "PRE to a rank in reset or power-down";
  end;
  if dram[r].bank[b].state = bank_active then
    if !(dram[r].bank[b].t_ras & dram[r].bank[b].t_wr) then
      error "PRE before tRAS or write recovery";
    end;
    dram[r].bank[b].state := bank_idle;
    dram[r].bank[b].t_rp := false;
  end;
  owned[r][b] := false;
  undefine owner[r][b];
end;

procedure DramPrechargeAll(r: rank_t);
begin
  if !(RankUsable(r) & dram[r].t_rfc & dram[r].t_zq & dram[r].t_mod) then
    error "PREA during tRFC, tZQinit or tMOD, or to a rank in reset";
  end;
  for b: bank_t do
    DramPrecharge(r, b);
  end;
end;

procedure DramRefresh(r: rank_t);
begin
  if !(RankUsable(r) & RankQuiet(r) & dram[r].t_mod) then
    error "REF with a bank open or a timer running";
  end;
  if !(dram[r].configured & dram[r].calibrated) then
    error "REF to a rank that is not initialised";
  end;
  dram[r].t_rfc := false;
end;

-- ---------------------------------------------------------------------------
-- Scheduler wait table
-- ---------------------------------------------------------------------------
-- The scheduler loads its own counters at the same commands and with the
-- same values as the DRAM timers, so a counter is ready exactly when the
-- timers it stands for have elapsed. After a core reset every counter is
-- unknown until the recovery wait ends.

function TrpReady(): boolean;
begin
  return forall r: rank_t do forall b: bank_t do dram[r].bank[b].t_rp end end;
end;

function RankAnyReady(r: rank_t): boolean;
begin
  return dram[r].t_rfc & dram[r].t_zq & dram[r].t_mrd & dram[r].t_xpr;
end;

function RankFree(r: rank_t): boolean;
begin
  return !counters_lost & RankAnyReady(r) & dram[r].t_mod & TrpReady();
end;

function MayAct(r: rank_t): boolean;
begin
  return RankFree(r) & dram[r].t_rrd & dram[r].faw_acts < FAW_ACTS;
end;

function MayWrite(r: rank_t; b: bank_t): boolean;
begin
  return dram[r].bank[b].t_rcd & dram[r].t_ccd;
end;

function MayPrecharge(r: rank_t; b: bank_t): boolean;
begin
  return dram[r].bank[b].t_ras & dram[r].bank[b].t_wr;
end;

function BothReady(): boolean;
begin
  return forall r: rank_t do rank_ready[r] end;
end;

function RecoveryWaitOver(): boolean;
begin
  return forall r: rank_t do
           RankAnyReady(r) & dram[r].t_mod
           & forall b: bank_t do
               dram[r].bank[b].t_wr & dram[r].bank[b].t_ras & dram[r].bank[b].t_rp
             end
         end;
end;

-- ---------------------------------------------------------------------------
-- Scheduler actions
-- ---------------------------------------------------------------------------
procedure CountCommand();
begin
  if refresh_owed = 1 & since_due <= REFRESH_BOUND then
    since_due := since_due + 1;
  end;
end;

procedure SlotPop();
begin
  frame_done[slot[0].id] := true;
  slot[0] := slot[1];
  undefine slot[1];
  slot_fill := slot_fill - 1;
end;

procedure AbandonFrame();
begin
  phase := phase_idle;
  burst := 0;
end;

procedure NextRecoveryRank(next_phase: phase_t);
begin
  if rank_cursor = RANK_COUNT-1 then
    phase := next_phase;
    rank_cursor := 0;
  else
    rank_cursor := rank_cursor + 1;
  end;
end;

-- ---------------------------------------------------------------------------
-- Initial state
-- ---------------------------------------------------------------------------
startstate "power on"
begin
  dram_reset_n := false;
  for r: rank_t do
    dram[r].cke := false;
    DramResetRank(r);
    rank_ready[r] := false;
    mrs_seen[r] := false;
    zq_pending[r] := false;
  end;
  for f: frame_t do
    written[f] := 0;
    frame_done[f] := false;
  end;
  slot_fill := 0;
  undefine slot;
  frames_sent := 0;
  phase := phase_idle;
  burst := 0;
  rank_cursor := 0;
  refresh_owed := 0;
  since_due := 0;
  command_valid := false;
  undefine command_kind;
  undefine command_rank;
  counters_lost := false;
  upsets := 0;
  for r: rank_t do
    host_step[r] := host_mrs;
  end;
  extra_mrs := false;
end;

-- ---------------------------------------------------------------------------
-- Timers elapse
-- ---------------------------------------------------------------------------
-- Timers elapse in any order except where the specified values fix it:
-- tRRD, tFAW and tRCD end before tRAS, tCCD before the write recovery, tMRD
-- before tMOD. Without these orders stale timers of earlier frames multiply
-- the states and the search does not end.
ruleset r: rank_t do
  rule "tXPR elapses" dram_reset_n & dram[r].cke & !dram[r].t_xpr ==>
  begin dram[r].t_xpr := true; end;

  rule "tMRD elapses" !dram[r].t_mrd ==> begin dram[r].t_mrd := true; end;
  rule "tMOD elapses" dram[r].t_mrd & !dram[r].t_mod ==> begin dram[r].t_mod := true; end;
  rule "tRFC elapses" !dram[r].t_rfc ==> begin dram[r].t_rfc := true; end;
  rule "tRRD elapses" !dram[r].t_rrd ==> begin dram[r].t_rrd := true; end;
  rule "tCCD elapses" !dram[r].t_ccd ==> begin dram[r].t_ccd := true; end;
  rule "tFAW ages one ACT" dram[r].faw_acts > 0 ==>
  begin dram[r].faw_acts := dram[r].faw_acts - 1; end;

  -- ZQ calibration completes, and the scheduler sees it at the same time
  rule "tZQinit elapses" !dram[r].t_zq ==>
  begin
    dram[r].t_zq := true;
    if zq_pending[r] then
      rank_ready[r] := true;
      zq_pending[r] := false;
    end;
  end;

  ruleset b: bank_t do
    rule "tRCD elapses" !dram[r].bank[b].t_rcd ==> begin dram[r].bank[b].t_rcd := true; end;
    rule "tRAS elapses"
      dram[r].bank[b].t_rcd & dram[r].t_rrd & dram[r].faw_acts = 0 & !dram[r].bank[b].t_ras
    ==> begin dram[r].bank[b].t_ras := true; end;
    rule "tWR elapses"  dram[r].t_ccd & !dram[r].bank[b].t_wr  ==> begin dram[r].bank[b].t_wr  := true; end;
    rule "tRP elapses"  !dram[r].bank[b].t_rp  ==> begin dram[r].bank[b].t_rp  := true; end;
  end;
end;

-- ---------------------------------------------------------------------------
-- Environment
-- ---------------------------------------------------------------------------
ruleset r: rank_t; b: bank_t; row: row_t do
  rule "frame enters the write buffer"
    slot_fill < SLOT_COUNT & frames_sent < FRAME_COUNT
  ==>
  begin
    slot[slot_fill].rank := r;
    slot[slot_fill].bank := b;
    slot[slot_fill].row := row;
    slot[slot_fill].id := frames_sent;
    slot_fill := slot_fill + 1;
    frames_sent := frames_sent + 1;
  end;
end;

-- The firmware initialises a rank that STATUS shows not ready with an MRS
-- and a ZQCL, and starts again if the rank is still not ready afterwards. It
-- may also rewrite one mode register while frames are being written.
ruleset r: rank_t do
  rule "firmware MRS" !command_valid & !rank_ready[r] & host_step[r] = host_mrs ==>
  begin
    command_valid := true;
    command_kind := command_mrs;
    command_rank := r;
    host_step[r] := host_zqcl;
  end;

  rule "firmware ZQCL" !command_valid & host_step[r] = host_zqcl ==>
  begin
    command_valid := true;
    command_kind := command_zqcl;
    command_rank := r;
    host_step[r] := host_poll;
  end;

  rule "firmware polls STATUS" !command_valid & host_step[r] = host_poll & !rank_ready[r] ==>
  begin
    host_step[r] := host_mrs;
  end;

  rule "firmware rewrites a mode register" !command_valid & rank_ready[r] & !extra_mrs ==>
  begin
    command_valid := true;
    command_kind := command_mrs;
    command_rank := r;
    extra_mrs := true;
  end;
end;

rule "refresh interval" refresh_owed = 0 ==>
begin
  refresh_owed := 1;
  since_due := 0;
end;

-- Frames in flight are lost with the write buffer, and the scheduler forgets
-- every bank and timer. The DRAM and the por-domain flags are untouched. The
-- frames that follow start a new restore.
rule "core reset"
  upsets < UPSET_LIMIT
==>
begin
  upsets := upsets + 1;
  for f: frame_t do
    frame_done[f] := false;
    written[f] := 0;
  end;
  for r: rank_t do
    for b: bank_t do
      owned[r][b] := false;
      undefine owner[r][b];
    end;
    zq_pending[r] := false;
  end;
  slot_fill := 0;
  undefine slot;
  frames_sent := 0;
  phase := phase_recover_wait;
  burst := 0;
  rank_cursor := 0;
  refresh_owed := 0;
  since_due := 0;
  command_valid := false;
  undefine command_kind;
  undefine command_rank;
  counters_lost := true;
end;

rule "DRAM reset asserted" dram_reset_n & upsets < UPSET_LIMIT ==>
begin
  upsets := upsets + 1;
  dram_reset_n := false;
  for r: rank_t do
    DramResetRank(r);
    rank_ready[r] := false;
    mrs_seen[r] := false;
    zq_pending[r] := false;
  end;
end;

rule "DRAM reset released" !dram_reset_n ==>
begin
  dram_reset_n := true;
end;

ruleset r: rank_t do
  rule "CKE rises" dram_reset_n & !dram[r].cke ==>
  begin
    dram[r].cke := true;
    DramResetRank(r);
  end;

  rule "CKE drops" dram[r].cke & upsets < UPSET_LIMIT ==>
  begin
    upsets := upsets + 1;
    dram[r].cke := false;
    DramResetRank(r);
    rank_ready[r] := false;
    mrs_seen[r] := false;
    zq_pending[r] := false;
  end;
end;

-- ---------------------------------------------------------------------------
-- Scheduler
-- ---------------------------------------------------------------------------
rule "recovery wait ends"
  phase = phase_recover_wait & RecoveryWaitOver()
==>
begin
  counters_lost := false;
  phase := phase_recover_prea;
  rank_cursor := 0;
end;

rule "recovery PREA"
  phase = phase_recover_prea
==>
begin
  if rank_ready[rank_cursor] then
    DramPrechargeAll(rank_cursor);
  end;
  NextRecoveryRank(phase_recover_rp);
end;

rule "recovery tRP"
  phase = phase_recover_rp & TrpReady()
==>
begin
  phase := phase_recover_ref;
  rank_cursor := 0;
end;

rule "recovery REF"
  phase = phase_recover_ref & (!rank_ready[rank_cursor] | RankFree(rank_cursor))
==>
begin
  if rank_ready[rank_cursor] then
    DramRefresh(rank_cursor);
  end;
  NextRecoveryRank(phase_idle);
end;

rule "start refresh"
  phase = phase_idle & refresh_owed = 1
==>
begin
  phase := phase_refresh;
  rank_cursor := 0;
end;

rule "refresh a rank"
  phase = phase_refresh & (!rank_ready[rank_cursor] | RankFree(rank_cursor))
==>
begin
  if rank_ready[rank_cursor] then
    DramRefresh(rank_cursor);
  end;
  if rank_cursor = RANK_COUNT-1 then
    refresh_owed := 0;
    since_due := 0;
  end;
  NextRecoveryRank(phase_idle);
end;

rule "take APB command"
  phase = phase_idle & refresh_owed = 0 & command_valid
==>
begin
  if dram_reset_n & dram[command_rank].cke then
    phase := phase_command;
  else
    command_valid := false;
    undefine command_kind;
    undefine command_rank;
  end;
end;

rule "issue APB command"
  phase = phase_command
  & (!(dram_reset_n & dram[command_rank].cke)
     | (RankAnyReady(command_rank) & TrpReady()
        & (command_kind = command_mrs | dram[command_rank].t_mod)))
==>
begin
  if dram_reset_n & dram[command_rank].cke then
    if command_kind = command_mrs then
      DramMrs(command_rank);
      mrs_seen[command_rank] := true;
    else
      DramZqcl(command_rank);
      zq_pending[command_rank] := mrs_seen[command_rank];
    end;
    CountCommand();
  end;
  phase := phase_idle;
  command_valid := false;
  undefine command_kind;
  undefine command_rank;
end;

rule "start frame"
  phase = phase_idle & refresh_owed = 0 & !command_valid
  & slot_fill > 0 & BothReady()
==>
begin
  phase := phase_act;
  burst := 0;
end;

rule "issue ACT"
  phase = phase_act & rank_ready[slot[0].rank] & MayAct(slot[0].rank)
==>
begin
  DramAct(slot[0].rank, slot[0].bank, slot[0].row, slot[0].id);
  CountCommand();
  phase := phase_write;
end;

rule "issue WR"
  phase = phase_write & rank_ready[slot[0].rank] & burst < BURST_COUNT
  & MayWrite(slot[0].rank, slot[0].bank)
==>
begin
  DramWrite(slot[0].rank, slot[0].bank, slot[0].row, slot[0].id, burst);
  CountCommand();
  burst := burst + 1;
  if burst = BURST_COUNT then
    phase := phase_pre;
  end;
end;

rule "issue PRE"
  phase = phase_pre & rank_ready[slot[0].rank] & MayPrecharge(slot[0].rank, slot[0].bank)
==>
begin
  DramPrecharge(slot[0].rank, slot[0].bank);
  CountCommand();
  if written[slot[0].id] != BURST_COUNT then
    error "frame released before every burst was written";
  end;
  SlotPop();
  phase := phase_idle;
  burst := 0;
end;

-- A DRAM reset or a CKE change under an open frame closes its bank. The frame
-- stays in the buffer and starts again from its ACT.
rule "frame loses its rank"
  (phase = phase_act | phase = phase_write | phase = phase_pre)
  & !rank_ready[slot[0].rank]
==>
begin
  written[slot[0].id] := 0;
  AbandonFrame();
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------
invariant "refresh waits behind at most one frame"
  since_due <= REFRESH_BOUND;

invariant "the open frame owns its bank"
  (phase = phase_write | phase = phase_pre)
  -> (rank_ready[slot[0].rank] -> (owned[slot[0].rank][slot[0].bank]
                                   & owner[slot[0].rank][slot[0].bank] = slot[0].id));

invariant "finished frames are whole"
  forall f: frame_t do
    (frame_done[f] & written[f] != 0) -> written[f] = BURST_COUNT
  end;
