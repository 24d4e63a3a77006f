// ---------------------------------------------------------------------------
// ddr4_device_model.sv : two-rank DDR4 module with protocol and ECC checks
// ---------------------------------------------------------------------------

module ddr4_device_model (
  input  logic         clk,
  input  logic         enable,
  input  logic [16:0]  dfi_address,
  input  logic [1:0]   dfi_bank,
  input  logic [1:0]   dfi_bg,
  input  logic         dfi_act_n,
  input  logic [1:0]   dfi_cs_n,
  input  logic [1:0]   dfi_cke,
  input  logic         dfi_reset_n,
  input  logic         dfi_wrdata_en,
  input  logic [143:0] dfi_wrdata,
  output int           error_count
);

  // ---------------------------------------------------------------------------
  // Device timing in DRAM clocks
  // ---------------------------------------------------------------------------
  int t_rcd;
  int t_rp;
  int t_ras;
  int t_wr;
  int t_ccd_s;
  int t_ccd_l;
  int t_rrd_s;
  int t_rrd_l;
  int t_faw;
  int t_refi;
  int t_rfc;
  int t_xpr;
  int t_mrd;
  int t_mod;
  int t_zqinit;
  int cas_write_latency;
  int write_latency;
  int postponed_limit;
  bit hold_writes_until_both_ready;

  localparam longint LONG_AGO = -64'sd1000000;

  typedef enum int {
    CMD_ACT, CMD_MRS, CMD_REF, CMD_PRE, CMD_PREA, CMD_WR, CMD_RD, CMD_ZQCL, CMD_ZQCS, CMD_NOP, CMD_RESERVED
  } command_t;

  typedef struct {
    int     rank;
    int     bank;
    int     row;
    int     column;
    longint start;
    bit     cut;
  } burst_t;

  // ---------------------------------------------------------------------------
  // Rank and bank state
  // ---------------------------------------------------------------------------
  longint      cycle;
  bit          powered;
  bit          cke_high [2];
  longint      cke_rise_time [2];
  bit [7:0]    mode_written [2];
  logic [16:0] mode_register [2][8];
  bit          zq_done [2];
  bit          configured [2];
  longint      last_mrs_time [2];
  longint      last_ref_time [2];
  longint      last_zq_time [2];
  longint      last_act_time [2];
  int          last_act_group [2];
  longint      last_wr_time [2];
  int          last_wr_group [2];
  longint      act_history [2][4];
  bit          refresh_tracked [2];
  longint      refresh_due_time [2];
  int          refresh_debt [2];
  bit          refresh_reported [2];
  bit          need_precharge_all [2];
  bit          need_refresh [2];

  bit          bank_open [2][16];
  int          bank_row [2][16];
  longint      bank_act_time [2][16];
  longint      bank_pre_time [2][16];
  longint      bank_write_end [2][16];

  burst_t      pending [$];
  longint      cut_until;

  // ---------------------------------------------------------------------------
  // Stored data and event counts
  // ---------------------------------------------------------------------------
  logic [63:0] memory [longint];
  bit          corrupt [longint];
  int          act_count;
  int          wr_count;
  int          ref_count [2];
  int          mrs_count [2];
  int          zq_count [2];
  int          command_count;
  int          last_mrs_rank;
  int          last_mrs_index;
  logic [16:0] last_mrs_value;
  event        write_issued;
  event        refresh_issued;
  event        mrs_issued;

  logic [7:0]  h_column [64];

  initial begin
    t_rcd = 16;
    t_rp = 16;
    t_ras = 39;
    t_wr = 18;
    t_ccd_s = 4;
    t_ccd_l = 6;
    t_rrd_s = 4;
    t_rrd_l = 6;
    t_faw = 26;
    t_refi = 9360;
    t_rfc = 420;
    t_xpr = 432;
    t_mrd = 8;
    t_mod = 24;
    t_zqinit = 1024;
    cas_write_latency = 12;
    write_latency = 9;
    postponed_limit = 8;
    hold_writes_until_both_ready = 1;
    error_count = 0;
    cycle = 0;
    cut_until = 0;
    act_count = 0;
    wr_count = 0;
    command_count = 0;
    last_mrs_rank = -1;
    last_mrs_index = -1;
    last_mrs_value = '0;
    for (int r = 0; r < 2; r++) begin
      ref_count[r] = 0;
      mrs_count[r] = 0;
      zq_count[r] = 0;
    end
    power_down_all();
    build_check_matrix();
  end

  // ---------------------------------------------------------------------------
  // Host (72,64) SEC-DED columns
  // ---------------------------------------------------------------------------
  function automatic void build_check_matrix();
    int index;
    index = 0;
    for (int value = 0; value < 256; value++) begin
      if ($countones(value[7:0]) == 3) begin
        h_column[index] = value[7:0];
        index++;
      end
    end
    for (int value = 0; value < 256 && index < 64; value++) begin
      if ($countones(value[7:0]) == 5) begin
        h_column[index] = value[7:0];
        index++;
      end
    end
  endfunction

  function automatic logic [7:0] check_bits(input logic [63:0] data);
    logic [7:0] check;
    check = '0;
    for (int i = 0; i < 64; i++) begin
      if (data[i]) check = check ^ h_column[i];
    end
    return check;
  endfunction

  function automatic longint word_key(input int rank, input int bank, input int row, input int column);
    longint key;
    key = {32'd0, rank[0], bank[3:0], row[16:0], column[9:0]};
    return key;
  endfunction

  // ---------------------------------------------------------------------------
  // Reporting
  // ---------------------------------------------------------------------------
  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 20) $display("BENCH FAIL ddr4 cycle %0d: %s", cycle, message);
    if (error_count == 20) $display("BENCH FAIL ddr4: further errors are counted, not printed");
  endfunction

  function automatic string command_name(input command_t command);
    case (command)
      CMD_ACT:  return "ACT";
      CMD_MRS:  return "MRS";
      CMD_REF:  return "REF";
      CMD_PRE:  return "PRE";
      CMD_PREA: return "PREA";
      CMD_WR:   return "WR";
      CMD_RD:   return "RD";
      CMD_ZQCL: return "ZQCL";
      CMD_ZQCS: return "ZQCS";
      CMD_NOP:  return "NOP";
      default:  return "reserved";
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Reset and CKE tracking
  // ---------------------------------------------------------------------------
  function automatic void power_down_rank(input int r);
    cke_high[r] = 0;
    cke_rise_time[r] = LONG_AGO;
    mode_written[r] = '0;
    zq_done[r] = 0;
    configured[r] = 0;
    last_mrs_time[r] = LONG_AGO;
    last_ref_time[r] = LONG_AGO;
    last_zq_time[r] = LONG_AGO;
    last_act_time[r] = LONG_AGO;
    last_act_group[r] = -1;
    last_wr_time[r] = LONG_AGO;
    last_wr_group[r] = -1;
    refresh_tracked[r] = 0;
    refresh_due_time[r] = 0;
    refresh_debt[r] = 0;
    refresh_reported[r] = 0;
    need_precharge_all[r] = 0;
    need_refresh[r] = 0;
    for (int i = 0; i < 4; i++) act_history[r][i] = LONG_AGO;
    for (int b = 0; b < 16; b++) begin
      bank_open[r][b] = 0;
      bank_row[r][b] = 0;
      bank_act_time[r][b] = LONG_AGO;
      bank_pre_time[r][b] = LONG_AGO;
      bank_write_end[r][b] = LONG_AGO;
    end
    for (int i = 0; i < 8; i++) mode_register[r][i] = 'x;
  endfunction

  function automatic void power_down_all();
    powered = 0;
    for (int r = 0; r < 2; r++) power_down_rank(r);
  endfunction

  function automatic void track_power();
    if (!dfi_reset_n) begin
      if (powered || cke_high[0] || cke_high[1]) power_down_all();
      return;
    end
    powered = 1;
    for (int r = 0; r < 2; r++) begin
      if (!dfi_cke[r] && cke_high[r]) begin
        cke_high[r] = 0;
        zq_done[r] = 0;
        configured[r] = 0;
        refresh_tracked[r] = 0;
      end else if (dfi_cke[r] && !cke_high[r]) begin
        cke_high[r] = 1;
        cke_rise_time[r] = cycle;
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Refresh interval
  // ---------------------------------------------------------------------------
  function automatic void track_refresh();
    for (int r = 0; r < 2; r++) begin
      if (refresh_tracked[r] && cycle >= refresh_due_time[r]) begin
        refresh_debt[r]++;
        refresh_due_time[r] = refresh_due_time[r] + t_refi;
        if (refresh_debt[r] > postponed_limit && !refresh_reported[r]) begin
          fail($sformatf("rank %0d: %0d refreshes owed, more than %0d postponed", r, refresh_debt[r], postponed_limit));
          refresh_reported[r] = 1;
        end
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Command decode
  // ---------------------------------------------------------------------------
  function automatic command_t decode_command();
    logic ras_n;
    logic cas_n;
    logic we_n;
    if (!dfi_act_n) return CMD_ACT;
    ras_n = dfi_address[16];
    cas_n = dfi_address[15];
    we_n = dfi_address[14];
    case ({ras_n, cas_n, we_n})
      3'b000:  return CMD_MRS;
      3'b001:  return CMD_REF;
      3'b010:  return dfi_address[10] ? CMD_PREA : CMD_PRE;
      3'b100:  return CMD_WR;
      3'b101:  return CMD_RD;
      3'b110:  return dfi_address[10] ? CMD_ZQCL : CMD_ZQCS;
      3'b111:  return CMD_NOP;
      default: return CMD_RESERVED;
    endcase
  endfunction

  function automatic bit any_bank_open(input int r);
    for (int b = 0; b < 16; b++) begin
      if (bank_open[r][b]) return 1;
    end
    return 0;
  endfunction

  function automatic longint last_precharge(input int r);
    longint latest;
    latest = LONG_AGO;
    for (int b = 0; b < 16; b++) begin
      if (bank_pre_time[r][b] > latest) latest = bank_pre_time[r][b];
    end
    return latest;
  endfunction

  function automatic void close_bank(input int r, input int b, input string name);
    if (!bank_open[r][b]) return;
    if (cycle < bank_act_time[r][b] + t_ras) begin
      fail($sformatf("rank %0d bank %0d: %s %0d cycles after ACT, tRAS %0d", r, b, name, cycle - bank_act_time[r][b], t_ras));
    end
    if (cycle < bank_write_end[r][b] + t_wr) begin
      fail($sformatf("rank %0d bank %0d: %s %0d cycles after write data, tWR %0d", r, b, name, cycle - bank_write_end[r][b], t_wr));
    end
    bank_open[r][b] = 0;
    bank_pre_time[r][b] = cycle;
  endfunction

  function automatic int decoded_cwl(input logic [16:0] mode2);
    case (mode2[5:3])
      3'd0:    return 9;
      3'd1:    return 10;
      3'd2:    return 11;
      3'd3:    return 12;
      3'd4:    return 14;
      3'd5:    return 16;
      3'd6:    return 18;
      default: return -1;
    endcase
  endfunction

  function automatic void common_timing(input int r, input command_t command);
    string name;
    name = command_name(command);
    if (cycle < cke_rise_time[r] + t_xpr) begin
      fail($sformatf("rank %0d: %s %0d cycles after CKE rose, tXPR %0d", r, name, cycle - cke_rise_time[r], t_xpr));
    end
    if (cycle < last_ref_time[r] + t_rfc) begin
      fail($sformatf("rank %0d: %s %0d cycles after REF, tRFC %0d", r, name, cycle - last_ref_time[r], t_rfc));
    end
    if (cycle < last_zq_time[r] + t_zqinit) begin
      fail($sformatf("rank %0d: %s %0d cycles after ZQCL, tZQinit %0d", r, name, cycle - last_zq_time[r], t_zqinit));
    end
    if (command == CMD_MRS && cycle < last_mrs_time[r] + t_mrd) begin
      fail($sformatf("rank %0d: MRS %0d cycles after MRS, tMRD %0d", r, cycle - last_mrs_time[r], t_mrd));
    end
    if (command != CMD_MRS && cycle < last_mrs_time[r] + t_mod) begin
      fail($sformatf("rank %0d: %s %0d cycles after MRS, tMOD %0d", r, name, cycle - last_mrs_time[r], t_mod));
    end
  endfunction

  function automatic void check_write_allowed(input int r, input string name);
    if (!configured[r]) begin
      fail($sformatf("rank %0d: %s to a rank that is not initialised", r, name));
    end
    if (hold_writes_until_both_ready && !(configured[0] && configured[1])) begin
      fail($sformatf("rank %0d: %s before both ranks are initialised", r, name));
    end
    if (need_precharge_all[0] || need_precharge_all[1] || need_refresh[0] || need_refresh[1]) begin
      fail($sformatf("rank %0d: %s before the recovery precharge and refresh of both ranks", r, name));
    end
  endfunction

  function automatic void do_activate(input int r, input int b);
    int group;
    int row;
    group = b / 4;
    row = dfi_address;
    check_write_allowed(r, "ACT");
    if (bank_open[r][b]) fail($sformatf("rank %0d bank %0d: ACT to an open bank", r, b));
    if (cycle < bank_pre_time[r][b] + t_rp) begin
      fail($sformatf("rank %0d bank %0d: ACT %0d cycles after PRE, tRP %0d", r, b, cycle - bank_pre_time[r][b], t_rp));
    end
    if (cycle < last_act_time[r] + ((group == last_act_group[r]) ? t_rrd_l : t_rrd_s)) begin
      fail($sformatf("rank %0d bank %0d: ACT %0d cycles after ACT, tRRD", r, b, cycle - last_act_time[r]));
    end
    if (cycle < act_history[r][0] + t_faw) begin
      fail($sformatf("rank %0d: fifth ACT within tFAW %0d", r, t_faw));
    end
    if (dfi_address[16]) fail($sformatf("rank %0d: row %0d beyond the device", r, row));
    for (int i = 0; i < 3; i++) act_history[r][i] = act_history[r][i + 1];
    act_history[r][3] = cycle;
    last_act_time[r] = cycle;
    last_act_group[r] = group;
    bank_open[r][b] = 1;
    bank_row[r][b] = row;
    bank_act_time[r][b] = cycle;
    act_count++;
  endfunction

  function automatic void do_write(input int r, input int b);
    int group;
    int column;
    burst_t burst;
    group = b / 4;
    column = dfi_address[9:0];
    check_write_allowed(r, "WR");
    if (!bank_open[r][b]) begin
      fail($sformatf("rank %0d bank %0d: WR to a closed bank", r, b));
    end else if (cycle < bank_act_time[r][b] + t_rcd) begin
      fail($sformatf("rank %0d bank %0d: WR %0d cycles after ACT, tRCD %0d", r, b, cycle - bank_act_time[r][b], t_rcd));
    end
    if (cycle < last_wr_time[r] + ((group == last_wr_group[r]) ? t_ccd_l : t_ccd_s)) begin
      fail($sformatf("rank %0d bank %0d: WR %0d cycles after WR, tCCD", r, b, cycle - last_wr_time[r]));
    end
    if (!dfi_address[12]) fail("WR without A12 (burst chop instead of BL8)");
    if (dfi_address[10]) fail("WR with auto precharge");
    if (column[2:0] != 0) fail($sformatf("WR column %0d not aligned to a burst", column));
    if (mode_register[r][0][1:0] > 2'd1) fail($sformatf("rank %0d: WR while MR0 does not select BL8", r));
    if (decoded_cwl(mode_register[r][2]) != cas_write_latency) begin
      fail($sformatf("rank %0d: WR while MR2 sets CWL %0d, expected %0d", r, decoded_cwl(mode_register[r][2]), cas_write_latency));
    end

    burst.rank = r;
    burst.bank = b;
    burst.row = bank_row[r][b];
    burst.column = column;
    burst.start = cycle + write_latency;
    burst.cut = (cycle < cut_until);
    foreach (pending[i]) begin
      if (pending[i].start + 4 > burst.start && burst.start + 4 > pending[i].start) begin
        fail("write data bursts overlap on the bus");
      end
    end
    pending.push_back(burst);
    last_wr_time[r] = cycle;
    last_wr_group[r] = group;
    bank_write_end[r][b] = cycle + cas_write_latency + 4;
    wr_count++;
    -> write_issued;
  endfunction

  function automatic void do_refresh(input int r);
    if (any_bank_open(r)) fail($sformatf("rank %0d: REF with a bank open", r));
    if (cycle < last_precharge(r) + t_rp) begin
      fail($sformatf("rank %0d: REF %0d cycles after PRE, tRP %0d", r, cycle - last_precharge(r), t_rp));
    end
    last_ref_time[r] = cycle;
    if (refresh_tracked[r] && refresh_debt[r] > -postponed_limit) refresh_debt[r]--;
    if (!need_precharge_all[r]) need_refresh[r] = 0;
    ref_count[r]++;
    -> refresh_issued;
  endfunction

  function automatic void do_mode_register_set(input int r);
    int index;
    index = {dfi_bg[0], dfi_bank};
    if (any_bank_open(r)) fail($sformatf("rank %0d: MRS with a bank open", r));
    if (cycle < last_precharge(r) + t_rp) fail($sformatf("rank %0d: MRS within tRP of PRE", r));
    if (index == 7) fail($sformatf("rank %0d: MRS to MR7", r));
    mode_register[r][index] = dfi_address;
    mode_written[r][index] = 1;
    last_mrs_time[r] = cycle;
    last_mrs_rank = r;
    last_mrs_index = index;
    last_mrs_value = dfi_address;
    mrs_count[r]++;
    -> mrs_issued;
  endfunction

  function automatic void do_calibration(input int r);
    if (any_bank_open(r)) fail($sformatf("rank %0d: ZQCL with a bank open", r));
    if (cycle < last_precharge(r) + t_rp) fail($sformatf("rank %0d: ZQCL within tRP of PRE", r));
    last_zq_time[r] = cycle;
    zq_done[r] = 1;
    zq_count[r]++;
    configured[r] = (mode_written[r][6:0] == 7'h7f);
    if (!configured[r]) fail($sformatf("rank %0d: ZQCL before every mode register was set", r));
    if (!refresh_tracked[r]) begin
      refresh_tracked[r] = 1;
      refresh_debt[r] = 0;
      refresh_due_time[r] = cycle + t_refi;
    end
  endfunction

  function automatic void execute(input int r);
    command_t command;
    int b;
    command = decode_command();
    b = {dfi_bg, dfi_bank};
    if (command == CMD_NOP) return;
    command_count++;

    // Commands are not sampled in reset or with CKE low, but a lost write is still an error
    if (!powered || !cke_high[r]) begin
      if (command == CMD_ACT || command == CMD_WR) begin
        fail($sformatf("rank %0d: %s while the rank is in reset or CKE is low", r, command_name(command)));
      end
      return;
    end

    common_timing(r, command);
    case (command)
      CMD_ACT:  do_activate(r, b);
      CMD_WR:   do_write(r, b);
      CMD_PRE:  close_bank(r, b, "PRE");
      CMD_PREA: begin
        for (int i = 0; i < 16; i++) close_bank(r, i, "PREA");
        for (int i = 0; i < 16; i++) bank_pre_time[r][i] = cycle;
        need_precharge_all[r] = 0;
      end
      CMD_REF:  do_refresh(r);
      CMD_MRS:  do_mode_register_set(r);
      CMD_ZQCL: do_calibration(r);
      default:  fail($sformatf("rank %0d: unexpected command %s", r, command_name(command)));
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Write data
  // ---------------------------------------------------------------------------
  function automatic void store_beat(input burst_t burst, input int beat, input logic [71:0] lane);
    longint key;
    key = word_key(burst.rank, burst.bank, burst.row, burst.column + beat);
    if (lane[71:64] !== check_bits(lane[63:0])) begin
      fail($sformatf("check bits %02h for data %016h, expected %02h", lane[71:64], lane[63:0], check_bits(lane[63:0])));
    end
    memory[key] = lane[63:0];
    if (corrupt.exists(key)) corrupt.delete(key);
  endfunction

  function automatic void track_write_data();
    int found;
    int offset;
    found = -1;
    foreach (pending[i]) begin
      if (cycle >= pending[i].start && cycle < pending[i].start + 4) found = i;
    end

    if (found < 0) begin
      if (dfi_wrdata_en) fail("write data enable without a WR command");
    end else begin
      offset = cycle - pending[found].start;
      if (dfi_wrdata_en) begin
        store_beat(pending[found], 2 * offset, dfi_wrdata[71:0]);
        store_beat(pending[found], 2 * offset + 1, dfi_wrdata[143:72]);
      end else begin
        if (!pending[found].cut) fail($sformatf("write data missing %0d cycles after WR", write_latency + offset));
        for (int beat = 2 * offset; beat < 2 * offset + 2; beat++) begin
          corrupt[word_key(pending[found].rank, pending[found].bank, pending[found].row, pending[found].column + beat)] = 1;
        end
      end
    end

    while (pending.size() > 0 && cycle >= pending[0].start + 3) void'(pending.pop_front());
  endfunction

  // ---------------------------------------------------------------------------
  // Bench controls
  // ---------------------------------------------------------------------------
  // Bursts issued until the reset reaches the pins lose their data too
  function automatic void core_reset_cut(input int latency);
    foreach (pending[i]) pending[i].cut = 1;
    cut_until = cycle + latency;
  endfunction

  // Only an initialised rank can hold open banks or owe a refresh
  function automatic void expect_recovery();
    for (int r = 0; r < 2; r++) begin
      need_precharge_all[r] = configured[r];
      need_refresh[r] = configured[r];
    end
  endfunction

  function automatic bit recovery_done();
    return !(need_precharge_all[0] || need_precharge_all[1] || need_refresh[0] || need_refresh[1]);
  endfunction

  // ---------------------------------------------------------------------------
  // Cycle
  // ---------------------------------------------------------------------------
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (enable) begin
      track_power();
      track_refresh();
      for (int r = 0; r < 2; r++) begin
        if (!dfi_cs_n[r]) execute(r);
      end
      track_write_data();
    end
  end

endmodule
