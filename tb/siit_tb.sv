// Self-checking top-level testbench of siit_pipe. +test=NAME selects the run.
`timescale 1ns/1ps

module siit_tb;
  import siit_tb_pkg::*;

  // design ports
  logic         clk_core;
  logic         rst_core_n;
  logic         clk_ctrl;
  logic         rst_ctrl_n;
  logic         tck;
  logic         trst_n;
  logic         s_axis_tvalid;
  logic [511:0] s_axis_tdata;
  logic [63:0]  s_axis_tkeep;
  logic         s_axis_tlast;
  logic         m_axis_tvalid;
  logic [511:0] m_axis_tdata;
  logic [63:0]  m_axis_tkeep;
  logic         m_axis_tlast;
  logic         ctrl_req;
  logic         ctrl_we;
  logic [15:0]  ctrl_addr;
  logic [31:0]  ctrl_wdata;
  logic         ctrl_ack;
  logic [31:0]  ctrl_rdata;
  logic         tms;
  logic         tdi;
  logic         tdo;
  logic         tdo_en;
  logic         scan_en;
  logic [23:0]  scan_in;
  logic [23:0]  scan_out;

  siit_pipe dut (.*);

  // clk_core takes its period from +period_ns
  localparam real CTRL_PERIOD_NS = 4.0;
  localparam real TCK_PERIOD_NS = 20.0;

  // minimum reset lengths in ns
  localparam real CORE_RESET_NS = 16.0;
  localparam real CTRL_RESET_NS = 16.0;
  localparam real TAP_RESET_NS = 20.0;

  // Acknowledge bounds in clk_ctrl cycles from the edge that raises ctrl_req. A register
  // access crosses to clk_core and back through two synchronizers; a held mapping write
  // drains within 64 + 4 core cycles, and a mapping read may wait for that and its own slot.
  localparam int ACK_REGISTER = 12;
  localparam int ACK_MAP_WRITE = ACK_REGISTER + 18;
  localparam int ACK_MAP_READ = ACK_REGISTER + 36;
  localparam int ACK_SWEEP = ACK_REGISTER + 70;
  localparam int ACK_TIMEOUT = 400;

  // expectation kinds of ingress frames
  localparam int EXPECT_CASE = 0;
  localparam int EXPECT_DROP = 1;
  localparam int EXPECT_TABLES = 2;
  localparam int EXPECT_TABLES_DROPPABLE = 3;
  localparam int EXPECT_CONFIG = 4;
  localparam int EXPECT_BIST = 5;

  // frame outcomes in the scoreboard
  localparam int OUTCOME_EMIT = 0;
  localparam int OUTCOME_DROP = 1;
  localparam int OUTCOME_EITHER = 2;

  // Ctrl accesses used by the reset sweeps. The scratch register is one that frames don't use,
  // so traffic can go on meanwhile.
  localparam logic [15:0] REG_SCRATCH = REG_TENANT_DATA;
  localparam int ACCESS_WRITE_SCRATCH = 0;
  localparam int ACCESS_CLEAR_FRAMES_IN = 1;
  localparam int ACCESS_READ_HOP_LIMIT = 2;

  string  test_name;
  int     errors = 0;
  longint cycle = 0;
  real    core_period = 1.0;
  bit     tck_enable = 1;
  event   core_tick;

  // report
  function automatic void fail(string message);
    errors++;
    if (errors <= 100)
      $display("ERROR: %s (%0.3f ns, core cycle %0d)", message, $realtime, cycle);
    if (errors == 100)
      $display("ERROR: further errors are counted but not printed");
  endfunction

  // clocks, each with its own odd phase
  initial begin
    clk_core = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.0;
    #0.37;
    forever begin
      clk_core = 1'b1;
      #(core_period / 2.0);
      clk_core = 1'b0;
      #(core_period / 2.0);
    end
  end

  initial begin
    clk_ctrl = 1'b0;
    #1.13;
    forever begin
      clk_ctrl = 1'b1;
      #(CTRL_PERIOD_NS / 2.0);
      clk_ctrl = 1'b0;
      #(CTRL_PERIOD_NS / 2.0);
    end
  end

  // tck stops low while tck_enable is clear
  initial begin
    tck = 1'b0;
    #2.71;
    forever begin
      if (tck_enable)
        tck = 1'b1;
      #(TCK_PERIOD_NS / 2.0);
      tck = 1'b0;
      #(TCK_PERIOD_NS / 2.0);
    end
  end

  task automatic wait_core(int count);
    repeat (count) @(core_tick);
  endtask

  task automatic wait_ctrl(int count);
    repeat (count) @(posedge clk_ctrl);
  endtask

  // Resets

  bit     monitors_on = 0;
  real    core_reset_time = -1.0e9;
  real    core_release_time = -1.0e9;
  longint core_reset_cycle = 0;
  longint core_release_cycle = 0;
  real    ctrl_reset_time = -1.0e9;
  real    ctrl_release_time = -1.0e9;
  int     ctrl_reset_count = 0;
  longint flush_edge = -1;
  int     expect_kind = EXPECT_CASE;

  // Frames in flight are lost and every table entry is swept to zero.
  task automatic core_reset_assert();
    rst_core_n = 1'b0;
    core_reset_time = $realtime;
    core_reset_cycle = cycle;
    flush_edge = cycle + 1;
    expect_kind = EXPECT_DROP;
    shadow_core_reset();
  endtask

  task automatic core_reset_release();
    rst_core_n = 1'b1;
    core_release_time = $realtime;
    core_release_cycle = cycle;
  endtask

  // The master is reset together with the port, so any access is abandoned.
  task automatic ctrl_reset_assert();
    rst_ctrl_n = 1'b0;
    ctrl_req = 1'b0;
    ctrl_reset_time = $realtime;
    ctrl_reset_count++;
  endtask

  task automatic ctrl_reset_release();
    rst_ctrl_n = 1'b1;
    ctrl_release_time = $realtime;
  endtask

  task automatic tap_reset_assert();
    trst_n = 1'b0;
    tap_state = TAP_RESET;
  endtask

  task automatic core_reset_pulse(real length_ns);
    core_reset_assert();
    #(length_ns);
    core_reset_release();
  endtask

  task automatic ctrl_reset_pulse(real length_ns);
    ctrl_reset_assert();
    #(length_ns);
    ctrl_reset_release();
  endtask

  task automatic tap_reset_pulse(real length_ns);
    tap_reset_assert();
    #(length_ns);
    trst_n = 1'b1;
  endtask

  // Shadow of the registers and tables, kept from the bench's own accesses

  logic [31:0]  shadow_reg [logic [15:0]];
  logic [255:0] shadow_tenant [256];
  logic [191:0] shadow_map [2][256];

  function automatic bit is_config(logic [15:0] addr);
    return addr inside {REG_LOCAL_MAC_LO, REG_LOCAL_MAC_HI, REG_LOCAL_IPV4, REG_LOCAL_IPV6,
                        REG_LOCAL_IPV6 + 16'd4, REG_LOCAL_IPV6 + 16'd8, REG_LOCAL_IPV6 + 16'd12,
                        REG_HOP_LIMIT, REG_IPV6_MTU};
  endfunction

  function automatic bit is_data(logic [15:0] addr);
    return (addr >= REG_TENANT_DATA && addr < REG_TENANT_DATA + 16'd32)
        || (addr >= REG_MAP_DATA && addr < REG_MAP_DATA + 16'd24);
  endfunction

  // bits a register keeps
  function automatic logic [31:0] reg_mask(logic [15:0] addr);
    case (addr)
      REG_LOCAL_MAC_HI: return 32'h0000_ffff;
      REG_HOP_LIMIT: return 32'h0000_00ff;
      REG_IPV6_MTU: return 32'h0000_ffff;
      default: return 32'hffff_ffff;
    endcase
  endfunction

  function automatic void shadow_core_reset();
    shadow_reg.delete();
    for (int i = 0; i < 8; i++)
      shadow_reg[REG_TENANT_DATA + 16'(4 * i)] = '0;
    for (int i = 0; i < 6; i++)
      shadow_reg[REG_MAP_DATA + 16'(4 * i)] = '0;
    shadow_reg[REG_LOCAL_MAC_LO] = '0;
    shadow_reg[REG_LOCAL_MAC_HI] = '0;
    shadow_reg[REG_LOCAL_IPV4] = '0;
    for (int i = 0; i < 4; i++)
      shadow_reg[REG_LOCAL_IPV6 + 16'(4 * i)] = '0;
    shadow_reg[REG_ID] = ID_VALUE;
    shadow_reg[REG_HOP_LIMIT] = HOP_LIMIT_RESET;
    shadow_reg[REG_IPV6_MTU] = IPV6_MTU_RESET;
    for (int i = 0; i < 256; i++) begin
      shadow_tenant[i] = '0;
      shadow_map[0][i] = '0;
      shadow_map[1][i] = '0;
    end
  endfunction

  function automatic logic [255:0] shadow_tenant_data();
    logic [255:0] entry;
    for (int i = 0; i < 8; i++)
      entry[32 * i +: 32] = shadow_reg[REG_TENANT_DATA + 16'(4 * i)];
    return entry;
  endfunction

  function automatic logic [191:0] shadow_map_data();
    logic [191:0] entry;
    for (int i = 0; i < 6; i++)
      entry[32 * i +: 32] = shadow_reg[REG_MAP_DATA + 16'(4 * i)];
    return entry;
  endfunction

  // an acknowledged write
  function automatic void shadow_write(logic [15:0] addr, logic [31:0] data);
    logic [15:0] word;
    word = {addr[15:2], 2'b00};
    if (is_config(word) || is_data(word)) begin
      shadow_reg[word] = data & reg_mask(word);
    end else if (word == REG_TENANT_CMD) begin
      if (data[8])
        shadow_tenant[data[7:0]] = shadow_tenant_data();
      else
        for (int i = 0; i < 8; i++)
          shadow_reg[REG_TENANT_DATA + 16'(4 * i)] = shadow_tenant[data[7:0]][32 * i +: 32];
    end else if (word == REG_MAP_CMD) begin
      if (data[8])
        shadow_map[data[9]][data[7:0]] = shadow_map_data();
      else
        for (int i = 0; i < 6; i++)
          shadow_reg[REG_MAP_DATA + 16'(4 * i)] = shadow_map[data[9]][data[7:0]][32 * i +: 32];
    end
  endfunction

  // Register port master and monitor

  event   ctrl_req_raised;
  longint ctrl_req_cycle;
  longint ctrl_ack_cycle;
  real    ctrl_ack_time;
  int     ctrl_wait;

  // Accesses are made by one master process, so that the many calls stay small.
  bit          master_busy = 0;
  bit          master_done = 0;
  bit          master_we;
  logic [15:0] master_addr;
  logic [31:0] master_wdata;
  int          master_bound;
  logic [31:0] master_rdata;
  bit          master_acked;

  // One access. acked is clear when a ctrl reset abandoned it or it timed out.
  task automatic ctrl_access(input bit we, input logic [15:0] addr, input logic [31:0] wdata,
                             output logic [31:0] rdata, output bit acked,
                             input int bound = ACK_REGISTER);
    wait (!master_busy);
    master_we = we;
    master_addr = addr;
    master_wdata = wdata;
    master_bound = bound;
    master_done = 0;
    master_busy = 1;
    wait (master_done);
    rdata = master_rdata;
    acked = master_acked;
    master_busy = 0;
  endtask

  initial begin
    forever begin
      wait (master_busy && !master_done);
      master_access(master_we, master_addr, master_wdata, master_rdata, master_acked,
                    master_bound);
      master_done = 1;
    end
  end

  task automatic master_access(input bit we, input logic [15:0] addr, input logic [31:0] wdata,
                               output logic [31:0] rdata, output bit acked, input int bound);
    int resets_at_start;
    rdata = '0;
    acked = 1'b0;
    @(posedge clk_ctrl);
    while (!rst_ctrl_n)
      @(posedge clk_ctrl);
    resets_at_start = ctrl_reset_count;
    ctrl_req <= 1'b1;
    ctrl_we <= we;
    ctrl_addr <= addr;
    ctrl_wdata <= wdata;
    ctrl_req_cycle = cycle;
    -> ctrl_req_raised;
    ctrl_wait = 0;
    forever begin
      @(posedge clk_ctrl);
      if (ctrl_reset_count != resets_at_start)
        break;
      ctrl_wait++;
      if (ctrl_ack) begin
        acked = 1'b1;
        rdata = ctrl_rdata;
        break;
      end
      if (ctrl_wait >= ACK_TIMEOUT) begin
        fail($sformatf("no ctrl_ack for %s of 0x%04h within %0d ctrl cycles", we ? "write" : "read",
                       addr, ACK_TIMEOUT));
        break;
      end
    end
    if (ctrl_reset_count == resets_at_start)
      ctrl_req <= 1'b0;
    if (acked) begin
      ctrl_ack_cycle = cycle;
      ctrl_ack_time = $realtime;
      if (ctrl_wait > bound)
        fail($sformatf("%s of 0x%04h acknowledged after %0d ctrl cycles, bound %0d",
                       we ? "write" : "read", addr, ctrl_wait, bound));
      if (we)
        shadow_write(addr, wdata);
    end
  endtask

  task automatic reg_write(logic [15:0] addr, logic [31:0] data, int bound = ACK_REGISTER);
    logic [31:0] rdata;
    bit          acked;
    ctrl_access(1'b1, addr, data, rdata, acked, bound);
    if (!acked)
      fail($sformatf("write of 0x%04h not acknowledged", addr));
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data,
                          input int bound = ACK_REGISTER);
    bit acked;
    ctrl_access(1'b0, addr, '0, data, acked, bound);
    if (!acked)
      fail($sformatf("read of 0x%04h not acknowledged", addr));
  endtask

  // register value against the shadow
  task automatic reg_check(logic [15:0] addr, string what, int bound = ACK_REGISTER);
    logic [31:0] data;
    logic [31:0] mask;
    reg_read(addr, data, bound);
    mask = reg_mask(addr);
    if ((data & mask) !== (shadow_reg[addr] & mask))
      fail($sformatf("%s: register 0x%04h reads 0x%08h, expected 0x%08h", what, addr, data & mask,
                     shadow_reg[addr] & mask));
  endtask

  task automatic check_config(string what, bit with_data = 0);
    logic [31:0] data;
    reg_read(REG_ID, data);
    if (data !== ID_VALUE)
      fail($sformatf("%s: ID reads 0x%08h", what, data));
    foreach (shadow_reg[addr])
      if (is_config(addr) || (with_data && is_data(addr)))
        reg_check(addr, what);
  endtask

  // Every start is translated or dropped into exactly one class.
  task automatic read_counters(output logic [31:0] value [NUM_COUNTERS]);
    for (int k = 0; k < NUM_COUNTERS; k++)
      reg_read(REG_COUNTER + 16'(4 * k), value[k]);
  endtask

  function automatic string counter_text(logic [31:0] value [NUM_COUNTERS]);
    string text;
    text = "counters";
    for (int k = 0; k < NUM_COUNTERS; k++)
      text = {text, $sformatf(" %0d", value[k])};
    return text;
  endfunction

  function automatic void check_counter_sum(logic [31:0] value [NUM_COUNTERS], string what);
    logic [31:0] sum;
    sum = value[CNT_FRAMES_OUT];
    for (int k = CNT_INIT; k <= CNT_SLOT; k++)
      sum += value[k];
    if (sum != value[CNT_FRAMES_IN])
      fail($sformatf("%s: frames_in %0d, but translated and dropped add up to %0d", what,
                     value[CNT_FRAMES_IN], sum));
  endfunction

  task automatic clear_counters();
    logic [31:0] value [NUM_COUNTERS];
    for (int k = 0; k < NUM_COUNTERS; k++)
      reg_write(REG_COUNTER + 16'(4 * k), 32'hffff_ffff);
    read_counters(value);
    for (int k = 0; k < NUM_COUNTERS; k++)
      if (value[k] != 0)
        fail($sformatf("counter %0d reads %0d after a clear", k, value[k]));
    all_starts.delete();
  endtask

  // The sweep runs after a core reset and after BIST releases the tables.
  task automatic wait_sweep(string what);
    logic [31:0] status;
    longint      begin_cycle;
    begin_cycle = cycle;
    forever begin
      reg_read(REG_STATUS, status, ACK_SWEEP);
      if (status[1:0] == 2'b00)
        break;
      if (cycle - begin_cycle > 2000) begin
        fail($sformatf("%s: STATUS stays 0x%08h", what, status));
        break;
      end
    end
  endtask

  // table entries through the command registers
  task automatic tenant_write(logic [7:0] index, logic [255:0] entry, int bound = ACK_REGISTER);
    for (int i = 0; i < 8; i++)
      reg_write(REG_TENANT_DATA + 16'(4 * i), entry[32 * i +: 32]);
    reg_write(REG_TENANT_CMD, {23'd0, 1'b1, index}, bound);
  endtask

  task automatic map_write(bit way, logic [7:0] index, logic [191:0] entry,
                           int bound = ACK_MAP_WRITE);
    for (int i = 0; i < 6; i++)
      reg_write(REG_MAP_DATA + 16'(4 * i), entry[32 * i +: 32]);
    reg_write(REG_MAP_CMD, {22'd0, way, 1'b1, index}, bound);
  endtask

  task automatic tenant_check(logic [7:0] index, string what, int bound = ACK_REGISTER);
    logic [255:0] entry;
    logic [31:0]  data;
    reg_write(REG_TENANT_CMD, {23'd0, 1'b0, index}, bound);
    for (int i = 0; i < 8; i++) begin
      reg_read(REG_TENANT_DATA + 16'(4 * i), data);
      entry[32 * i +: 32] = data;
    end
    if (entry !== shadow_tenant[index])
      fail($sformatf("%s: tenant entry %0d reads %h, expected %h", what, index, entry,
                     shadow_tenant[index]));
  endtask

  task automatic map_check(bit way, logic [7:0] index, string what, int bound = ACK_MAP_READ);
    reg_write(REG_MAP_CMD, {22'd0, way, 1'b0, index}, bound);
    map_data_check(way, index, what);
  endtask

  task automatic map_data_check(bit way, logic [7:0] index, string what);
    logic [191:0] entry;
    logic [31:0]  data;
    for (int i = 0; i < 6; i++) begin
      reg_read(REG_MAP_DATA + 16'(4 * i), data);
      entry[32 * i +: 32] = data;
    end
    if (entry !== shadow_map[way][index])
      fail($sformatf("%s: mapping entry way %0d index %0d reads %h, expected %h", what, way,
                     index, entry, shadow_map[way][index]));
  endtask

  // Acknowledge rules seen at the pins: one cycle, only for an access in progress, read data
  // only with the acknowledge of a read, and nothing while either side is in reset.
  bit ctrl_req_seen = 0;
  bit ctrl_acked = 0;
  int ctrl_reset_edges = 0;

  always @(posedge clk_ctrl) begin
    if (!rst_ctrl_n)
      ctrl_reset_edges++;
    else
      ctrl_reset_edges = 0;
    if (monitors_on) begin
      if (ctrl_ack) begin
        if (!ctrl_req_seen || ctrl_acked)
          fail("ctrl_ack without an access waiting for it");
        if (ctrl_reset_edges >= 2)
          fail("ctrl_ack during rst_ctrl_n");
        if (!rst_core_n && $realtime - core_reset_time > 3.0 * CTRL_PERIOD_NS + 0.5)
          fail("ctrl_ack during rst_core_n");
        ctrl_acked = 1'b1;
      end
      if (ctrl_rdata != '0 && !(ctrl_ack && !ctrl_we))
        fail($sformatf("ctrl_rdata 0x%08h outside the acknowledge of a read", ctrl_rdata));
    end
    if (!ctrl_req)
      ctrl_acked = 1'b0;
    ctrl_req_seen = ctrl_req;
  end

  // TAP master

  typedef enum int {
    TAP_RESET, TAP_IDLE, TAP_SELECT_DR, TAP_CAPTURE_DR, TAP_SHIFT_DR, TAP_EXIT1_DR, TAP_PAUSE_DR,
    TAP_EXIT2_DR, TAP_UPDATE_DR, TAP_SELECT_IR, TAP_CAPTURE_IR, TAP_SHIFT_IR, TAP_EXIT1_IR,
    TAP_PAUSE_IR, TAP_EXIT2_IR, TAP_UPDATE_IR
  } tap_state_t;

  tap_state_t tap_state = TAP_RESET;
  longint     ir_update_cycle;
  real        ir_update_time;
  real        dr_capture_time;

  function automatic tap_state_t tap_next(tap_state_t state, bit mode);
    case (state)
      TAP_RESET: return mode ? TAP_RESET : TAP_IDLE;
      TAP_IDLE: return mode ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR: return mode ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return mode ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_SHIFT_DR: return mode ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_EXIT1_DR: return mode ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR: return mode ? TAP_EXIT2_DR : TAP_PAUSE_DR;
      TAP_EXIT2_DR: return mode ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR: return mode ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR: return mode ? TAP_RESET : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return mode ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_SHIFT_IR: return mode ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_EXIT1_IR: return mode ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR: return mode ? TAP_EXIT2_IR : TAP_PAUSE_IR;
      TAP_EXIT2_IR: return mode ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default: return mode ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  endfunction

  // TCK cycles are made by one process, as the register accesses are.
  bit tap_busy = 0;
  bit tap_done = 0;
  bit tap_mode;
  bit tap_data_in;
  bit tap_data_out;

  task automatic tap_clock(input bit mode, input bit data_in, output bit data_out);
    wait (!tap_busy);
    tap_mode = mode;
    tap_data_in = data_in;
    tap_done = 0;
    tap_busy = 1;
    wait (tap_done);
    data_out = tap_data_out;
    tap_busy = 0;
  endtask

  initial begin
    forever begin
      wait (tap_busy && !tap_done);
      tap_cycle(tap_mode, tap_data_in, tap_data_out);
      tap_done = 1;
    end
  end

  // One TCK cycle: inputs change after the falling edge, TDO is taken at the rising edge and
  // must not move for a while after it, since the TAP drives it from the falling edge.
  task automatic tap_cycle(input bit mode, input bit data_in, output bit data_out);
    bit shifting;
    @(negedge tck);
    if (tap_state == TAP_UPDATE_IR) begin
      ir_update_cycle = cycle;
      ir_update_time = $realtime;
    end
    #1.0;
    tms = mode;
    tdi = data_in;
    @(posedge tck);
    if (tap_state == TAP_CAPTURE_DR)
      dr_capture_time = $realtime;
    data_out = tdo;
    shifting = (tap_state == TAP_SHIFT_DR || tap_state == TAP_SHIFT_IR);
    if (tdo_en !== shifting)
      fail($sformatf("tdo_en is %b in TAP state %s", tdo_en, tap_state.name()));
    tap_state = tap_next(tap_state, mode);
    if (shifting && (tap_state == TAP_SHIFT_DR || tap_state == TAP_SHIFT_IR)) begin
      #2.0;
      if (tdo !== data_out)
        fail("tdo changes at the rising edge of tck");
    end
  endtask

  task automatic tap_move(bit mode);
    bit unused;
    tap_clock(mode, 1'b0, unused);
  endtask

  // five ones reach Test-Logic-Reset from any state
  task automatic tap_reset_tms();
    repeat (5)
      tap_move(1'b1);
    if (tap_state != TAP_RESET)
      fail("bench TAP model is not in Test-Logic-Reset");
    tap_move(1'b0);
  endtask

  task automatic tap_to_idle();
    while (tap_state != TAP_IDLE)
      tap_move(!(tap_state inside {TAP_RESET, TAP_UPDATE_DR, TAP_UPDATE_IR}));
  endtask

  // Shift count bits (LSB first) from Shift-xR and leave through Exit1 and Update to Idle.
  task automatic tap_shift(input int count, input logic [63:0] data_in, output logic [63:0] data_out);
    bit bit_out;
    data_out = '0;
    for (int i = 0; i < count; i++) begin
      tap_clock(i == count - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // Instruction scan; IEEE 1149.1 captures 01 into the two low bits.
  task automatic tap_ir(logic [3:0] code);
    logic [63:0] captured;
    tap_to_idle();
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    tap_shift(4, {60'd0, code}, captured);
    if (captured[1:0] !== 2'b01)
      fail($sformatf("IR capture reads %b, expected xx01", captured[3:0]));
  endtask

  task automatic tap_dr(input int count, input logic [63:0] data_in, output logic [63:0] data_out);
    tap_to_idle();
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    tap_shift(count, data_in, data_out);
  endtask

  task automatic check_idcode(string what);
    logic [63:0] value;
    tap_dr(40, 64'ha5, value);
    if (value[31:0] !== IDCODE_VALUE)
      fail($sformatf("%s: IDCODE reads 0x%08h", what, value[31:0]));
    if (value[39:32] !== 8'ha5)
      fail($sformatf("%s: IDCODE register is not 32 bits long", what));
  endtask

  // rising TCK edges since the falling edge that updated the instruction
  function automatic int tck_rises(real time_ns);
    return int'($floor((time_ns - ir_update_time + TCK_PERIOD_NS / 2.0) / TCK_PERIOD_NS));
  endfunction

  // One status scan that captures at the given rising TCK edge after the instruction update
  task automatic done_at_rise(input int rise, output logic done);
    logic [63:0] value;
    int          idle;
    tap_to_idle();
    idle = rise - 3 - tck_rises($realtime);
    if (idle < 0)
      fail($sformatf("bench: status capture wanted at TCK rise %0d, already at %0d", rise,
                     tck_rises($realtime)));
    repeat (idle)
      tap_move(1'b0);
    tap_dr(1, 64'd0, value);
    done = value[0];
    if (tck_rises(dr_capture_time) != rise)
      fail($sformatf("bench: status captured at TCK rise %0d instead of %0d",
                     tck_rises(dr_capture_time), rise));
  endtask

  task automatic bist_status(output logic [13:0] status);
    logic [63:0] value;
    tap_dr(BIST_STATUS_BITS + 6, 64'h2a, value);
    status = value[13:0];
    if (value[BIST_STATUS_BITS +: 6] !== 6'h2a)
      fail("BIST status register is not 14 bits long");
  endtask

  // Ingress driver and egress scoreboard, one process on clk_core

  typedef struct {
    int     id;
    int     frame;
    longint start;
    int     beats;
    int     outcome;
    int     kind;
    int     tag;
  } record_t;

  typedef struct {
    int frame;
    int gap;
  } send_t;

  send_t   send_queue[$];
  bit      stream_on = 0;
  int      stream_pool[$];
  int      stream_next = 0;
  int      stream_gap_min = 0;
  int      stream_gap_max = 0;
  bit      drive_manual = 0;
  bit      sending = 0;
  send_t   send_item;
  int      send_beat;
  int      send_gap;
  int      record_count = 0;
  longint  all_starts[$];
  longint  first_beat_cycle = -1;
  longint  last_beat_cycle = -1;

  record_t pending[$];
  record_t silent[$];
  bit      egress_busy = 0;
  bit      egress_owned = 0;
  bit      egress_bad = 0;
  record_t egress_record;
  Frame    variants[$];
  int      variant_tenant[$];
  int      variant_source[$];
  int      variant_destination[$];
  bit      variant_alive[$];
  int      egress_beat;
  longint  good_beats = 0;
  int      emitted = 0;
  int      dropped = 0;
  longint  dropped_starts[$];
  int      latency_count = 0;
  longint  latency_max = 0;
  longint  latency_min = 0;
  int      silent_reported = -1;
  int      record_tag = -1;
  bit      record_emitted [int];
  record_t either_records[$];

  // outer checksums of every egress frame, checked from its own bytes
  bit      checksum_monitor = 0;
  bit      capture_busy = 0;
  bit      capture_bad = 0;
  Frame    egress_capture;

  // Configuration registers written in traffic, and one log of their values: first the
  // programmed ones, then the writes in order with their request and acknowledge cycles.
  localparam int CONFIG_COUNT = 9;
  localparam int CONFIG_IPV4 = 0;
  localparam int CONFIG_HOP_LIMIT = 1;
  localparam int CONFIG_IPV6 = 2;
  localparam int CONFIG_MAC_HI = 6;
  localparam int CONFIG_MAC_LO = 7;
  localparam int CONFIG_MTU = 8;

  logic [15:0] config_address [CONFIG_COUNT];
  string       config_name [CONFIG_COUNT];
  int          config_log_register[$];
  longint      config_log_req[$];
  longint      config_log_ack[$];
  logic [31:0] config_log_value[$];
  bit          config_mtu_live = 0;
  int          config_mtu_size [int];
  int          config_frames [CONFIG_COUNT];
  int          config_window_frames [CONFIG_COUNT];
  int          config_wrong [CONFIG_COUNT];

  // Frames around a BIST_RUN update: one whose lookups (up to its cycle 8) all come before the
  // update leaves intact, one that starts BIST_AFTER cycles or more after it is dropped as init,
  // and one in between may do either.
  localparam int BIST_BEFORE = 8;
  localparam int BIST_AFTER = 6;
  longint      bist_update_cycle = 0;

  function automatic bit stream_idle();
    return !sending && send_queue.size() == 0 && !stream_on;
  endfunction

  function automatic void drive_idle();
    s_axis_tvalid <= 1'b0;
    s_axis_tlast <= 1'($urandom);
    s_axis_tkeep <= {$urandom, $urandom};
    s_axis_tdata <= {16{$urandom}};
  endfunction

  function automatic int outcome_of(int frame, int kind, longint start);
    if (kind == EXPECT_DROP)
      return OUTCOME_DROP;
    if (kind == EXPECT_CONFIG)
      return (config_mtu_live && config_mtu_size.exists(frame)) ? OUTCOME_EITHER : OUTCOME_EMIT;
    if (kind == EXPECT_BIST) begin
      if (start + BIST_BEFORE < bist_update_cycle)
        return OUTCOME_EMIT;
      if (start >= bist_update_cycle + BIST_AFTER)
        return OUTCOME_DROP;
      return OUTCOME_EITHER;
    end
    if (kind == EXPECT_TABLES_DROPPABLE)
      return OUTCOME_EITHER;
    if (kind == EXPECT_TABLES)
      return OUTCOME_EMIT;
    return case_expect.exists(case_frames[frame].seq) ? OUTCOME_EMIT : OUTCOME_DROP;
  endfunction

  // Beat for the next edge; a frame's cycle 0 is the edge that samples its first beat.
  function automatic void drive_ingress();
    Frame frame;
    if (!sending) begin
      if (send_queue.size() != 0) begin
        send_item = send_queue.pop_front();
        sending = 1'b1;
      end else if (stream_on && stream_pool.size() != 0) begin
        send_item.frame = stream_pool[stream_next % stream_pool.size()];
        send_item.gap = stream_gap_min + int'($urandom % (stream_gap_max - stream_gap_min + 1));
        stream_next++;
        sending = 1'b1;
      end
      send_beat = 0;
      send_gap = send_item.gap;
    end
    if (!sending || send_gap > 0) begin
      if (sending)
        send_gap--;
      drive_idle();
      return;
    end

    frame = case_frames[send_item.frame];
    if (send_beat == 0) begin
      record_t record;
      record.id = record_count++;
      record.frame = send_item.frame;
      record.start = cycle + 1;
      record.beats = frame.beats();
      record.kind = expect_kind;
      record.tag = record_tag;
      record.outcome = outcome_of(send_item.frame, expect_kind, record.start);
      all_starts.push_back(record.start);
      if (record.outcome == OUTCOME_EITHER)
        either_records.push_back(record);
      if (record.outcome == OUTCOME_DROP)
        silent.push_back(record);
      else
        pending.push_back(record);
    end
    s_axis_tvalid <= 1'b1;
    s_axis_tdata <= frame.data[send_beat];
    s_axis_tkeep <= frame.keep[send_beat];
    s_axis_tlast <= frame.last[send_beat];
    if (first_beat_cycle < 0)
      first_beat_cycle = cycle + 1;
    last_beat_cycle = cycle + 1;
    send_beat++;
    if (send_beat == frame.beats())
      sending = 1'b0;
  endfunction

  function automatic logic [511:0] lane_mask(logic [63:0] keep);
    logic [511:0] mask;
    for (int lane = 0; lane < 64; lane++)
      mask[8 * lane +: 8] = {8{keep[lane]}};
    return mask;
  endfunction

  function automatic bit beat_matches(Frame expected, int beat);
    if (beat >= expected.beats())
      return 0;
    if (m_axis_tkeep !== expected.keep[beat] || m_axis_tlast !== expected.last[beat])
      return 0;
    return ((m_axis_tdata ^ expected.data[beat]) & lane_mask(m_axis_tkeep)) == '0;
  endfunction

  function automatic void report_beat(Frame expected, int beat, string what);
    if (beat >= expected.beats()) begin
      fail($sformatf("%s: egress beat %0d beyond the expected %0d beats", what, beat,
                     expected.beats()));
      return;
    end
    if (m_axis_tlast !== expected.last[beat])
      fail($sformatf("%s: beat %0d has tlast %b", what, beat, m_axis_tlast));
    if (m_axis_tkeep !== expected.keep[beat])
      fail($sformatf("%s: beat %0d has tkeep %h, expected %h", what, beat, m_axis_tkeep,
                     expected.keep[beat]));
    for (int lane = 0; lane < 64; lane++)
      if (expected.keep[beat][lane] && m_axis_tdata[8 * lane +: 8] !== expected.data[beat][8 * lane +: 8]) begin
        fail($sformatf("%s: egress byte %0d is %h, expected %h", what, 64 * beat + lane,
                       m_axis_tdata[8 * lane +: 8], expected.data[beat][8 * lane +: 8]));
        break;
      end
  endfunction

  // expected egress frames of one record, one a table version combination
  function automatic void build_variants(record_t record);
    variants.delete();
    variant_versions.delete();
    variant_tenant.delete();
    variant_source.delete();
    variant_destination.delete();
    variant_alive.delete();
    if (record.kind == EXPECT_TABLES || record.kind == EXPECT_TABLES_DROPPABLE) begin
      table_variants(record);
    end else if (record.kind == EXPECT_CONFIG) begin
      config_variants(record);
    end else begin
      variants.push_back(case_expect[case_frames[record.frame].seq]);
      variant_tenant.push_back(-1);
      variant_source.push_back(-1);
      variant_destination.push_back(-1);
    end
    foreach (variants[i])
      variant_alive.push_back(1'b1);
  endfunction

  function automatic string record_name(record_t record);
    int seq;
    seq = case_frames[record.frame].seq;
    if (case_note.exists(seq))
      return $sformatf("frame %0d (case frame %0d, %s, started at cycle %0d)", record.id, seq,
                       case_note[seq], record.start);
    return $sformatf("frame %0d (case frame %0d, started at cycle %0d)", record.id, seq,
                     record.start);
  endfunction

  function automatic void retire_stale();
    while (pending.size() != 0) begin
      record_t record;
      record = pending[0];
      if (egress_busy && egress_owned && egress_record.id == record.id)
        break;
      if (record.outcome == OUTCOME_EMIT && cycle <= record.start + LATENCY + 64)
        break;
      if (record.outcome == OUTCOME_EITHER && cycle <= record.start + LATENCY + 8)
        break;
      if (record.outcome == OUTCOME_EMIT) begin
        fail($sformatf("%s: no egress", record_name(record)));
      end else begin
        dropped++;
        dropped_starts.push_back(record.start);
      end
      void'(pending.pop_front());
    end
  endfunction

  // An egress frame belongs to the oldest waiting frame that it matches; droppable frames
  // before it count as dropped, and a frame that must leave can't be passed over.
  function automatic void egress_start();
    int chosen;
    chosen = -1;
    egress_owned = 0;
    egress_bad = 0;
    for (int i = 0; i < pending.size(); i++) begin
      bit matched;
      if (pending[i].start > cycle - LATENCY + 8)
        break;
      build_variants(pending[i]);
      matched = 0;
      foreach (variants[v])
        matched |= beat_matches(variants[v], 0);
      if (matched) begin
        chosen = i;
        break;
      end
      // a frame that must leave owns its own slot, mismatch or not
      if (pending[i].outcome == OUTCOME_EMIT) begin
        if (pending[i].start + LATENCY == cycle)
          chosen = i;
        if (pending[i].start + LATENCY >= cycle)
          break;
        fail($sformatf("%s: no egress", record_name(pending[i])));
        pending.delete(i);
        i--;
      end
    end

    if (chosen < 0) begin
      fail($sformatf("egress frame starts at cycle %0d with no frame to match it", cycle));
      egress_bad = 1;
      return;
    end

    for (int i = 0; i < chosen; i++) begin
      dropped++;
      dropped_starts.push_back(pending[0].start);
      void'(pending.pop_front());
    end
    egress_record = pending[0];
    egress_owned = 1;
    build_variants(egress_record);
    if (cycle - egress_record.start != LATENCY)
      fail($sformatf("%s: latency %0d cycles", record_name(egress_record),
                     cycle - egress_record.start));
    if (latency_count == 0 || cycle - egress_record.start > latency_max)
      latency_max = cycle - egress_record.start;
    if (latency_count == 0 || cycle - egress_record.start < latency_min)
      latency_min = cycle - egress_record.start;
    latency_count++;
    egress_beat = 0;
  endfunction

  function automatic void egress_frame_done();
    int chosen;
    chosen = -1;
    foreach (variants[v])
      if (variant_alive[v] && chosen < 0 && egress_beat == variants[v].beats())
        chosen = v;
    if (!egress_bad && chosen < 0)
      fail($sformatf("%s: egress ends after %0d beats", record_name(egress_record), egress_beat));
    if (egress_record.kind == EXPECT_CONFIG && chosen >= 0 && chosen < variant_versions.size())
      for (int r = 0; r < CONFIG_COUNT; r++) begin
        carried_version.push_back(variant_versions[chosen][r]);
        carried_start.push_back(egress_record.start);
      end
    if (egress_record.kind == EXPECT_CONFIG && egress_record.tag >= 0) begin
      config_frames[egress_record.tag]++;
      if (variants.size() > 1)
        config_window_frames[egress_record.tag]++;
      if (egress_bad || chosen < 0 || capture_bad)
        config_wrong[egress_record.tag]++;
    end
    record_emitted[egress_record.id] = 1;
    if (!egress_bad && chosen >= 0) begin
      good_beats += egress_record.beats;
      emitted++;
      table_versions_seen(egress_record, variant_tenant[chosen], variant_source[chosen],
                          variant_destination[chosen]);
    end
    void'(pending.pop_front());
  endfunction

  // egress bytes of the frame in progress, unkept lanes as zero
  function automatic void capture_beat();
    if (!capture_busy) begin
      egress_capture = new;
      capture_busy = 1;
      capture_bad = 0;
    end
    egress_capture.data.push_back(m_axis_tdata & lane_mask(m_axis_tlast ? m_axis_tkeep : '1));
    egress_capture.keep.push_back(m_axis_tkeep);
    egress_capture.last.push_back(m_axis_tlast);
  endfunction

  function automatic void check_outer_checksums(string what);
    logic [15:0] needed;
    if (egress_capture.get_word(12) == 16'h0800) begin
      needed = ipv4_checksum_needed(egress_capture);
      if (egress_capture.get_word(24) !== needed) begin
        fail($sformatf("%s: outer IPv4 header checksum 0x%04h, the header as sent needs 0x%04h",
                       what, egress_capture.get_word(24), needed));
        capture_bad = 1;
      end
    end else if (egress_capture.get_word(12) == 16'h86dd) begin
      needed = udp_checksum_needed(egress_capture);
      if (egress_capture.get_word(60) !== needed) begin
        fail($sformatf("%s: outer UDP checksum 0x%04h, the IPv6 header and datagram as sent need 0x%04h",
                       what, egress_capture.get_word(60), needed));
        capture_bad = 1;
      end
    end
  endfunction

  function automatic void monitor_egress();
    // Frames that must stay silent. Each one that does not is reported once, and its beats
    // are not offered to the frames that wait.
    while (silent.size() != 0 && silent[0].start + LATENCY + silent[0].beats - 1 < cycle)
      void'(silent.pop_front());
    if (m_axis_tvalid === 1'b1 && silent.size() != 0 && silent[0].start + LATENCY <= cycle) begin
      if (silent[0].id != silent_reported)
        fail($sformatf("egress beat in the slot of dropped %s", record_name(silent[0])));
      silent_reported = silent[0].id;
      if (!egress_busy) begin
        egress_busy = 1;
        egress_owned = 0;
        egress_bad = 1;
        egress_beat = 0;
      end
    end
    if (checksum_monitor && m_axis_tvalid === 1'b1)
      capture_beat();

    if (m_axis_tvalid !== 1'b1) begin
      if (egress_busy)
        fail("egress frame stops before its tlast");
      egress_busy = 0;
      capture_busy = 0;
      retire_stale();
      return;
    end

    if (!egress_busy) begin
      egress_start();
      egress_busy = 1;
    end

    if (egress_owned && !egress_bad) begin
      bit any;
      any = 0;
      foreach (variants[v]) begin
        variant_alive[v] &= beat_matches(variants[v], egress_beat);
        any |= variant_alive[v];
      end
      if (!any) begin
        report_beat(variants[0], egress_beat, record_name(egress_record));
        egress_bad = 1;
      end
    end
    egress_beat++;

    if (m_axis_tlast === 1'b1) begin
      if (checksum_monitor)
        check_outer_checksums(egress_owned ? record_name(egress_record)
                                           : $sformatf("egress frame ending at cycle %0d", cycle));
      capture_busy = 0;
      if (egress_owned)
        egress_frame_done();
      egress_busy = 0;
      egress_owned = 0;
    end
    retire_stale();
  endfunction

  // frames in flight at a core reset leave nothing after it
  function automatic void flush_core_reset();
    if (egress_busy && egress_owned)
      void'(pending.pop_front());
    egress_busy = 0;
    egress_owned = 0;
    foreach (pending[i])
      silent.push_back(pending[i]);
    pending.delete();
    silent.sort() with (item.start);
  endfunction

  always @(posedge clk_core) begin
    cycle++;
    if (monitors_on)
      monitor_egress();
    if (cycle == flush_edge)
      flush_core_reset();
    if (!drive_manual)
      drive_ingress();
    -> core_tick;
  end

  task automatic send_frame(int frame, int gap);
    send_t item;
    item.frame = frame;
    item.gap = gap;
    send_queue.push_back(item);
  endtask

  task automatic stream_start(int gap_min, int gap_max);
    stream_gap_min = gap_min;
    stream_gap_max = gap_max;
    stream_on = 1;
  endtask

  task automatic stream_stop();
    stream_on = 0;
    while (!stream_idle())
      @(core_tick);
  endtask

  // Every frame sent has left or stayed silent for its whole slot.
  task automatic wait_quiet();
    longint begin_cycle;
    begin_cycle = cycle;
    while (!stream_idle() || pending.size() != 0 || silent.size() != 0 || egress_busy) begin
      @(core_tick);
      if (cycle - begin_cycle > 200000) begin
        fail("traffic does not drain");
        break;
      end
    end
    wait_core(4);
  endtask

  // starts counted by a counter read between its request and acknowledge
  function automatic void starts_between(longint from_cycle, longint to_cycle, output int low,
                                         output int high);
    low = 0;
    high = 0;
    foreach (all_starts[i]) begin
      if (all_starts[i] + 4 <= from_cycle)
        low++;
      if (all_starts[i] <= to_cycle)
        high++;
    end
  endfunction

  task automatic check_frames_in_now(string what);
    logic [31:0] value;
    int          low;
    int          high;
    reg_read(REG_COUNTER + 16'(4 * CNT_FRAMES_IN), value);
    starts_between(ctrl_req_cycle, ctrl_ack_cycle, low, high);
    if (value < low || value > high)
      fail($sformatf("%s: frames_in reads %0d, expected %0d to %0d", what, value, low, high));
  endtask

  // Case traffic

  string case_path;
  int    pool[$];

  task automatic load_case(string default_path);
    if (!$value$plusargs("case=%s", case_path))
      case_path = default_path;
    if (read_case(case_path) != 0) begin
      fail($sformatf("case file %s is not usable", case_path));
      finish_run();
      return;
    end
    $display("case %s: %0d frames, %0d expected egress frames, %0d writes", case_path,
             case_frames.size(), case_expect.size(), case_write_addr.size());
    pool.delete();
    foreach (case_frames[i])
      if (case_expect.exists(case_frames[i].seq) && case_frames[i].beats() <= 3
          && case_frames[i].beats() >= 2)
        pool.push_back(i);
  endtask

  task automatic program_case();
    foreach (case_write_addr[i]) begin
      int bound;
      bound = ACK_REGISTER;
      if ({case_write_addr[i][15:2], 2'b00} == REG_MAP_CMD)
        bound = ACK_MAP_WRITE;
      reg_write(case_write_addr[i], case_write_data[i], bound);
    end
    expect_kind = EXPECT_CASE;
  endtask

  task automatic send_case_frames();
    foreach (case_frames[i])
      send_frame(i, case_frames[i].gap);
  endtask

  task automatic check_case_counters(string what);
    logic [31:0] value [NUM_COUNTERS];
    read_counters(value);
    foreach (case_counter[k])
      if (value[k] !== case_counter[k])
        fail($sformatf("%s: counter %0d reads %0d, expected %0d", what, k, value[k],
                       case_counter[k]));
    check_counter_sum(value, what);
  endtask

  // Table versions for the table run

  // per case frame: what its lookups hit
  bit     frame_eligible [int];
  int     frame_tenant [int];
  int     frame_source_way [int];
  int     frame_source_index [int];
  int     frame_destination_way [int];
  int     frame_destination_index [int];

  int           probe_tenant;
  int           probe_way;
  int           probe_index;
  logic [255:0] tenant_version [2];
  logic [191:0] map_version [2];

  // One log a probe entry: entry 0 is the programmed one, later ones the writes in order,
  // each with the version it wrote.
  longint tenant_log_req[$];
  longint tenant_log_ack[$];
  int     tenant_log_version[$];
  longint map_log_req[$];
  longint map_log_ack[$];
  int     map_log_version[$];
  int     seen_tenant = 0;
  int     seen_map = 0;
  int     alternative_tenant_frames = 0;
  int     alternative_map_frames = 0;

  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  function automatic bit lookup_tenant(logic [23:0] vni, output logic [11:0] tag);
    logic [255:0] entry;
    entry = shadow_tenant[tenant_index(vni)];
    tag = entry[60:49];
    return entry[0] && entry[24:1] == vni;
  endfunction

  function automatic bit lookup_map(logic [127:0] addr, bit v6, logic [11:0] tag, output int way,
                                    output int index);
    index = map_index(addr, v6, tag);
    for (way = 0; way < 2; way++) begin
      logic [191:0] entry;
      entry = shadow_map[way][index];
      if (entry[0] && entry[1] == v6 && entry[13:2] == tag
          && (v6 ? entry[173:46] == addr : entry[45:14] == addr[31:0]))
        return 1;
    end
    return 0;
  endfunction

  function automatic void patch_tenant(Frame frame, logic [255:0] entry);
    int vni_at;
    vni_at = (frame.get_word(12) == 16'h0800) ? 46 : 66;
    for (int i = 0; i < 6; i++)
      frame.set_byte(i, entry[190 + 8 * (5 - i) +: 8]);
    for (int i = 0; i < 3; i++)
      frame.set_byte(vni_at + i, entry[25 + 8 * (2 - i) +: 8]);
  endfunction

  function automatic void patch_map(Frame frame, logic [191:0] entry, bit destination);
    if (!entry[1]) begin
      for (int i = 0; i < 16; i++)
        frame.set_byte((destination ? 88 : 72) + i, entry[46 + 8 * (15 - i) +: 8]);
    end else begin
      for (int i = 0; i < 4; i++)
        frame.set_byte((destination ? 100 : 96) + i, entry[14 + 8 * (3 - i) +: 8]);
    end
  endfunction

  function automatic bit frames_equal(Frame a, Frame b);
    if (a.beats() != b.beats())
      return 0;
    foreach (a.data[j])
      if (a.keep[j] != b.keep[j] || a.last[j] != b.last[j]
          || ((a.data[j] ^ b.data[j]) & lane_mask(a.keep[j])) != '0)
        return 0;
    return 1;
  endfunction

  // versions a lookup may see: the last one acknowledged before it, and any later one
  // requested before its result
  function automatic void allowed_versions(bit is_map, longint lookup, longint result,
                                           ref int versions[$]);
    int count;
    int last;
    count = is_map ? map_log_req.size() : tenant_log_req.size();
    last = 0;
    versions.delete();
    for (int i = 1; i < count; i++)
      if ((is_map ? map_log_ack[i] : tenant_log_ack[i]) <= lookup)
        last = i;
    versions.push_back(last);
    for (int i = last + 1; i < count; i++)
      if ((is_map ? map_log_req[i] : tenant_log_req[i]) <= result)
        versions.push_back(i);
  endfunction

  function automatic void table_variants(record_t record);
    int   tenant_set[$];
    int   source_set[$];
    int   destination_set[$];
    Frame base;
    base = case_expect[case_frames[record.frame].seq];
    if (frame_tenant[record.frame] == probe_tenant)
      allowed_versions(0, record.start + 4, record.start + 7, tenant_set);
    else
      tenant_set.push_back(-1);
    if (frame_source_way[record.frame] == probe_way && frame_source_index[record.frame] == probe_index)
      allowed_versions(1, record.start + 7, record.start + 12, source_set);
    else
      source_set.push_back(-1);
    if (frame_destination_way[record.frame] == probe_way
        && frame_destination_index[record.frame] == probe_index)
      allowed_versions(1, record.start + 8, record.start + 12, destination_set);
    else
      destination_set.push_back(-1);

    foreach (tenant_set[t])
      foreach (source_set[s])
        foreach (destination_set[d]) begin
          Frame frame;
          frame = base.copy();
          if (tenant_set[t] >= 0)
            patch_tenant(frame, tenant_version[tenant_log_version[tenant_set[t]]]);
          if (source_set[s] >= 0)
            patch_map(frame, map_version[map_log_version[source_set[s]]], 0);
          if (destination_set[d] >= 0)
            patch_map(frame, map_version[map_log_version[destination_set[d]]], 1);
          variants.push_back(frame);
          variant_tenant.push_back(tenant_set[t]);
          variant_source.push_back(source_set[s]);
          variant_destination.push_back(destination_set[d]);
        end
  endfunction

  // Versions only move forward: a later lookup never sees an older entry.
  function automatic void table_versions_seen(record_t record, int tenant, int source,
                                              int destination);
    if (tenant >= 0 && tenant_log_version[tenant] != 0)
      alternative_tenant_frames++;
    if ((source >= 0 && map_log_version[source] != 0)
        || (destination >= 0 && map_log_version[destination] != 0))
      alternative_map_frames++;
    if (tenant >= 0) begin
      if (tenant < seen_tenant)
        fail($sformatf("%s: tenant entry goes back from write %0d to %0d", record_name(record),
                       seen_tenant, tenant));
      else
        seen_tenant = tenant;
    end
    if (source >= 0) begin
      if (source < seen_map)
        fail($sformatf("%s: mapping entry goes back from write %0d to %0d", record_name(record),
                       seen_map, source));
      else
        seen_map = source;
    end
    if (destination >= 0) begin
      if (destination < seen_map)
        fail($sformatf("%s: mapping entry goes back from write %0d to %0d", record_name(record),
                       seen_map, destination));
      else
        seen_map = destination;
    end
  endfunction

  // Works out each two-beat frame's entries and picks the probe entries.
  function automatic bit table_setup(output int eligible);
    int probe;
    eligible = 0;
    probe = -1;
    foreach (pool[p]) begin
      int           i;
      logic [23:0]  vni;
      bit           inner_v6;
      logic [127:0] source;
      logic [127:0] destination;
      logic [11:0]  tag;
      int           way;
      int           index;
      Frame         check;
      logic [191:0] entry;
      i = pool[p];
      frame_eligible[i] = 0;
      if (case_frames[i].beats() != 2 || case_expect[case_frames[i].seq].beats() != 2)
        continue;
      if (!frame_keys(case_frames[i], vni, inner_v6, source, destination))
        continue;
      if (!lookup_tenant(vni, tag))
        continue;
      frame_tenant[i] = tenant_index(vni);
      if (!lookup_map(source, inner_v6, tag, way, index))
        continue;
      frame_source_way[i] = way;
      frame_source_index[i] = index;
      if (!lookup_map(destination, inner_v6, tag, way, index))
        continue;
      frame_destination_way[i] = way;
      frame_destination_index[i] = index;

      // the expected frame must carry exactly what these entries give
      check = case_expect[case_frames[i].seq].copy();
      patch_tenant(check, shadow_tenant[frame_tenant[i]]);
      patch_map(check, shadow_map[frame_source_way[i]][frame_source_index[i]], 0);
      patch_map(check, shadow_map[frame_destination_way[i]][frame_destination_index[i]], 1);
      if (!frames_equal(check, case_expect[case_frames[i].seq]))
        continue;
      frame_eligible[i] = 1;
      eligible++;

      // an IPv6 result spans all three macros of its way, so it is the better probe
      entry = shadow_map[frame_source_way[i]][frame_source_index[i]];
      if (map_alternative(entry) != entry
          && (frame_source_way[i] != frame_destination_way[i]
              || frame_source_index[i] != frame_destination_index[i])
          && (probe < 0 || (!entry[1] && shadow_map[frame_source_way[probe]][frame_source_index[probe]][1])))
        probe = i;
    end
    if (probe < 0)
      return 0;

    probe_tenant = frame_tenant[probe];
    probe_way = frame_source_way[probe];
    probe_index = frame_source_index[probe];
    tenant_version[0] = shadow_tenant[probe_tenant];
    tenant_version[1] = tenant_alternative(tenant_version[0]);
    map_version[0] = shadow_map[probe_way][probe_index];
    map_version[1] = map_alternative(map_version[0]);
    tenant_log_req = {-NEVER};
    tenant_log_ack = {-NEVER};
    tenant_log_version = {0};
    map_log_req = {-NEVER};
    map_log_ack = {-NEVER};
    map_log_version = {0};
    seen_tenant = 0;
    seen_map = 0;
    $display("table run: %0d frames, probe tenant %0d, probe mapping way %0d index %0d", eligible,
             probe_tenant, probe_way, probe_index);
    return 1;
  endfunction

  // probe writes with their request and acknowledge cycles
  task automatic probe_tenant_write(int version, int bound = ACK_REGISTER);
    for (int i = 0; i < 8; i++)
      reg_write(REG_TENANT_DATA + 16'(4 * i), tenant_version[version][32 * i +: 32]);
    tenant_log_req.push_back(NEVER);
    tenant_log_ack.push_back(NEVER);
    tenant_log_version.push_back(version);
    fork
      begin
        @(ctrl_req_raised);
        tenant_log_req[$] = ctrl_req_cycle;
      end
      reg_write(REG_TENANT_CMD, {23'd0, 1'b1, 8'(probe_tenant)}, bound);
    join
    tenant_log_ack[$] = ctrl_ack_cycle;
  endtask

  longint slot_request[$];
  longint slot_acknowledge[$];

  task automatic probe_map_write(int version, int bound, bit slot);
    for (int i = 0; i < 6; i++)
      reg_write(REG_MAP_DATA + 16'(4 * i), map_version[version][32 * i +: 32]);
    probe_map_command(version, bound, slot);
  endtask

  // the command alone, with the data registers already holding the version
  task automatic probe_map_command(int version, int bound, bit slot);
    map_log_req.push_back(NEVER);
    map_log_ack.push_back(NEVER);
    map_log_version.push_back(version);
    fork
      begin
        @(ctrl_req_raised);
        map_log_req[$] = ctrl_req_cycle;
      end
      reg_write(REG_MAP_CMD, {22'd0, 1'(probe_way), 1'b1, 8'(probe_index)}, bound);
    join
    map_log_ack[$] = ctrl_ack_cycle;
    if (slot) begin
      slot_request.push_back(ctrl_req_cycle);
      slot_acknowledge.push_back(ctrl_ack_cycle);
    end
  endtask

  // Each frame dropped in a burst lost its source lookup to a command waiting 64 cycles.
  task automatic check_slot_drops(int first_drop, string what);
    bit used [$];
    foreach (slot_request[c])
      used.push_back(1'b0);
    for (int f = first_drop; f < dropped_starts.size(); f++) begin
      longint lookup;
      bit     placed;
      lookup = dropped_starts[f] + 7;
      placed = 0;
      foreach (slot_request[c])
        if (!placed && !used[c] && lookup >= slot_request[c] + 60
            && lookup <= slot_acknowledge[c] + 80) begin
          used[c] = 1;
          placed = 1;
        end
      if (!placed)
        fail($sformatf("%s: frame started at cycle %0d dropped with no table command waiting",
                       what, dropped_starts[f]));
    end
    if (slot_request.size() != 0 && !used[0])
      fail($sformatf("%s: the first held mapping write dropped no frame", what));
  endtask

  // Configuration versions

  // Log entries of a register that a frame may carry: the last one acknowledged before the
  // frame started, and any later one requested before its first egress beat.
  // A frame that starts up to CONFIG_EITHER cycles before a write's acknowledge may carry the
  // old or the new value. The acknowledge is not known yet when such a frame leaves, so each
  // frame's versions are kept and checked against it at the end of the run.
  localparam int CONFIG_EITHER = 36;
  int          variant_versions[$][CONFIG_COUNT];
  int          carried_version[$];
  longint      carried_start[$];

  function automatic void config_versions(int register, longint start, ref int versions[$]);
    int last;
    last = -1;
    versions.delete();
    foreach (config_log_register[i])
      if (config_log_register[i] == register && (last < 0 || config_log_ack[i] <= start))
        last = i;
    versions.push_back(last);
    for (int i = last + 1; i < config_log_register.size(); i++)
      if (config_log_register[i] == register && config_log_req[i] <= start + LATENCY)
        versions.push_back(i);
  endfunction

  // Egress header with the given register values, its checksums worked out again
  function automatic void patch_config(Frame frame, logic [31:0] value [CONFIG_COUNT]);
    logic [15:0] checksum;
    frame.set_byte(6, value[CONFIG_MAC_HI][15:8]);
    frame.set_byte(7, value[CONFIG_MAC_HI][7:0]);
    for (int i = 0; i < 4; i++)
      frame.set_byte(8 + i, value[CONFIG_MAC_LO][8 * (3 - i) +: 8]);
    if (frame.get_word(12) == 16'h0800) begin
      frame.set_byte(22, value[CONFIG_HOP_LIMIT][7:0]);
      for (int i = 0; i < 4; i++)
        frame.set_byte(26 + i, value[CONFIG_IPV4][8 * (3 - i) +: 8]);
      checksum = ipv4_checksum_needed(frame);
      frame.set_byte(24, checksum[15:8]);
      frame.set_byte(25, checksum[7:0]);
    end else begin
      frame.set_byte(21, value[CONFIG_HOP_LIMIT][7:0]);
      for (int k = 0; k < 4; k++)
        for (int i = 0; i < 4; i++)
          frame.set_byte(22 + 4 * k + i, value[CONFIG_IPV6 + k][8 * (3 - i) +: 8]);
      checksum = udp_checksum_needed(frame);
      frame.set_byte(60, checksum[15:8]);
      frame.set_byte(61, checksum[7:0]);
    end
  endfunction

  // one variant for each combination of the versions that the frame may carry
  function automatic void config_variants(record_t record);
    logic [31:0] choice [CONFIG_COUNT][4];
    int          choices [CONFIG_COUNT];
    int          one[$];
    int          combinations;
    logic [31:0] value [CONFIG_COUNT];
    int          chosen_version [CONFIG_COUNT][4];
    int          version [CONFIG_COUNT];
    combinations = 1;
    for (int r = 0; r < CONFIG_COUNT; r++) begin
      config_versions(r, record.start, one);
      choices[r] = (one.size() > 4 || r == CONFIG_MTU) ? 1 : one.size();
      for (int v = 0; v < choices[r]; v++) begin
        choice[r][v] = config_log_value[one[v]];
        chosen_version[r][v] = one[v];
      end
      combinations *= choices[r];
    end
    for (int c = 0; c < combinations; c++) begin
      Frame frame;
      int   rest;
      rest = c;
      for (int r = 0; r < CONFIG_COUNT; r++) begin
        value[r] = choice[r][rest % choices[r]];
        version[r] = chosen_version[r][rest % choices[r]];
        rest /= choices[r];
      end
      frame = case_expect[case_frames[record.frame].seq].copy();
      patch_config(frame, value);
      variants.push_back(frame);
      variant_versions.push_back(version);
      variant_tenant.push_back(-1);
      variant_source.push_back(-1);
      variant_destination.push_back(-1);
    end
  endfunction

  // IPv6 size of an inner IPv4 packet without DF, the one kind of frame that the MTU drops
  function automatic bit mtu_size(Frame frame, output int size);
    int outer;
    int inner;
    size = 0;
    outer = (frame.get_word(12) == 16'h8100) ? 16 : 12;
    if (frame.get_word(outer) != 16'h86dd)
      return 0;
    inner = outer + 2 + 40 + 16 + 14;
    if (frame.get_word(inner - 2) != 16'h0800 || frame.get_byte(inner + 6)[6])
      return 0;
    size = int'(frame.get_word(inner + 2)) - 4 * int'(frame.get_byte(inner) & 8'h0f) + 40;
    return 1;
  endfunction

  // Runs

  task automatic finish_run();
    if (latency_count != 0) begin
      $display("FIGURE latency_cycles %0d", latency_max);
      $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
    end
    $display("%0d frames translated, %0d dropped in droppable slots, %0d errors", emitted,
             dropped, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  task automatic power_on();
    rst_core_n = 1'b0;
    rst_ctrl_n = 1'b0;
    trst_n = 1'b0;
    ctrl_req = 1'b0;
    ctrl_we = 1'b0;
    ctrl_addr = '0;
    ctrl_wdata = '0;
    tms = 1'b1;
    tdi = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tkeep = '0;
    s_axis_tdata = '0;
    shadow_core_reset();
    expect_kind = EXPECT_DROP;
    tap_state = TAP_RESET;
    #43.0;
    monitors_on = 1;
    rst_ctrl_n = 1'b1;
    #2.1;
    rst_core_n = 1'b1;
    core_release_time = $realtime;
    core_release_cycle = cycle;
    #3.3;
    trst_n = 1'b1;
    wait_sweep("power-on sweep");
  endtask

  task automatic run_case_test(string name);
    logic [31:0] value [NUM_COUNTERS];
    power_on();
    load_case({"tests/cases/", name, ".txt"});
    program_case();
    check_config("after programming", 1);
    send_case_frames();
    wait_quiet();
    if (name == "workload" && last_beat_cycle >= first_beat_cycle && first_beat_cycle >= 0)
      $display("FIGURE throughput_pct %0.2f",
               100.0 * real'(good_beats) / real'(last_beat_cycle - first_beat_cycle + 1));
    if (case_counter.size() != 0 || name == "mixed")
      check_case_counters(name);
    read_counters(value);
    if (value[CNT_FRAMES_IN] != all_starts.size())
      fail($sformatf("frames_in reads %0d after %0d frames", value[CNT_FRAMES_IN],
                     all_starts.size()));
    if (name == "mixed")
      clear_counters();
    finish_run();
  endtask

  task automatic test_tables();
    int          eligible;
    int          drops_before;
    logic [31:0] status;
    logic [31:0] value [NUM_COUNTERS];
    int          probe_pool[$];

    power_on();
    load_case("tests/cases/workload.txt");
    program_case();
    clear_counters();
    if (!table_setup(eligible)) begin
      fail("the case has no two-beat translated frame for the table run");
      finish_run();
      return;
    end

    // burst of starts every two cycles: the mapping table has no free cycle
    stream_pool.delete();
    foreach (pool[p])
      if (frame_eligible[pool[p]])
        stream_pool.push_back(pool[p]);
    expect_kind = EXPECT_TABLES_DROPPABLE;
    drops_before = dropped_starts.size();
    stream_start(0, 0);
    wait_core(80);
    check_frames_in_now("burst");

    probe_tenant_write(1);

    // The first write is held until it takes a slot, the second waits for that, and
    // register reads after it are not held up.
    probe_map_write(1, ACK_REGISTER, 1);
    probe_map_command(1, ACK_MAP_WRITE, 1);
    reg_read(REG_STATUS, status);
    if (!status[2])
      fail("STATUS does not show the held mapping write");
    reg_read(REG_COUNTER + 16'(4 * CNT_SLOT), status);
    if (status == 0)
      fail("slot counter still 0 after a mapping write waited through a full burst");
    probe_map_write(0, ACK_MAP_WRITE, 1);

    // The held entry was taken from MAP_DATA at the command, so staging the next entry while
    // it waits for its slot must change neither the lookups nor what is written. The words
    // that differ go first, while the entry is surely still held.
    for (int pass = 0; pass < 2; pass++)
      for (int i = 0; i < 6; i++)
        if ((map_version[1][32 * i +: 32] != map_version[0][32 * i +: 32]) == (pass == 0))
          reg_write(REG_MAP_DATA + 16'(4 * i), map_version[1][32 * i +: 32]);

    // a mapping read waits for the held write and then for its own slot
    reg_write(REG_MAP_CMD, {22'd0, 1'(probe_way), 1'b0, 8'(probe_index)}, ACK_MAP_READ);
    slot_request.push_back(ctrl_req_cycle);
    slot_acknowledge.push_back(ctrl_ack_cycle);
    map_data_check(1'(probe_way), 8'(probe_index), "mapping read in the burst");
    tenant_check(8'(probe_tenant), "tenant read in the burst");
    probe_tenant_write(0);
    check_frames_in_now("burst");
    wait_core(200);
    reg_read(REG_STATUS, status);
    if (status[2])
      fail("STATUS still shows a held mapping write 200 cycles after the last one");
    stream_stop();
    wait_quiet();
    check_slot_drops(drops_before, "burst");

    // Starts every three cycles leave a free mapping cycle, so each posted write drains
    // while lookups of the same entry are in flight.
    foreach (stream_pool[p])
      if (frame_source_way[stream_pool[p]] == probe_way
          && frame_source_index[stream_pool[p]] == probe_index)
        probe_pool.push_back(stream_pool[p]);
    stream_pool = probe_pool;
    expect_kind = EXPECT_TABLES;
    stream_start(1, 1);
    wait_core(40);
    for (int i = 0; i < 8; i++) begin
      wait_ctrl($urandom % 13);
      probe_map_write(1 - map_log_version[$], ACK_REGISTER, 0);
      if (i % 2 == 1)
        probe_tenant_write(1 - tenant_log_version[$]);
    end
    wait_core(40);
    stream_stop();
    wait_quiet();

    read_counters(value);
    check_counter_sum(value, "table run");
    if (value[CNT_FRAMES_IN] != all_starts.size())
      fail($sformatf("frames_in reads %0d after %0d frames", value[CNT_FRAMES_IN],
                     all_starts.size()));
    if (value[CNT_FRAMES_OUT] != emitted)
      fail($sformatf("frames_out reads %0d after %0d translated frames", value[CNT_FRAMES_OUT],
                     emitted));
    if (value[CNT_SLOT] != dropped)
      fail($sformatf("slot counter reads %0d after %0d dropped frames (%s)", value[CNT_SLOT],
                     dropped, counter_text(value)));
    $display("%0d frames used the rewritten tenant entry, %0d the rewritten mapping entry",
             alternative_tenant_frames, alternative_map_frames);
    if (alternative_tenant_frames == 0 || alternative_map_frames == 0)
      fail("no frame used a rewritten entry");
    finish_run();
  endtask

  task automatic start_case_stream(int gap_min, int gap_max);
    stream_pool = pool;
    expect_kind = EXPECT_CASE;
    stream_start(gap_min, gap_max);
  endtask

  // first tenant and mapping entries that the case writes
  int check_tenant = -1;
  int check_way = -1;
  int check_index = -1;

  task automatic check_tables(string what);
    if (check_tenant >= 0)
      tenant_check(8'(check_tenant), what, ACK_SWEEP);
    if (check_way >= 0)
      map_check(1'(check_way), 8'(check_index), what, ACK_SWEEP);
  endtask

  // The staging registers are read before any table command reloads them.
  task automatic check_after_core_reset(string what);
    logic [31:0] value [NUM_COUNTERS];
    wait_sweep(what);
    check_config(what, 1);
    read_counters(value);
    check_counter_sum(value, what);
    if (value[CNT_FRAMES_OUT] != 0)
      fail($sformatf("%s: %0d frames translated with empty tables", what, value[CNT_FRAMES_OUT]));
    check_tables(what);
  endtask

  task automatic in_flight_access(int access, logic [31:0] data, output bit acked,
                                  output real ack_time, output logic [31:0] rdata,
                                  input int bound);
    case (access)
      ACCESS_WRITE_SCRATCH: ctrl_access(1'b1, REG_SCRATCH, data, rdata, acked, bound);
      ACCESS_CLEAR_FRAMES_IN: ctrl_access(1'b1, REG_COUNTER, '0, rdata, acked, bound);
      default: ctrl_access(1'b0, REG_HOP_LIMIT, '0, rdata, acked, bound);
    endcase
    ack_time = ctrl_ack_time;
  endtask

  task automatic test_resets();
    logic [31:0] data;
    logic [31:0] value [NUM_COUNTERS];
    bit          acked;
    real         ack_time;
    int          low;
    int          high;
    longint      mark;

    power_on();
    load_case("tests/cases/workload.txt");
    program_case();
    foreach (case_write_addr[i]) begin
      if (case_write_addr[i] == REG_TENANT_CMD && case_write_data[i][8] && check_tenant < 0)
        check_tenant = case_write_data[i][7:0];
      if (case_write_addr[i] == REG_MAP_CMD && case_write_data[i][8] && check_way < 0) begin
        check_way = case_write_data[i][9];
        check_index = case_write_data[i][7:0];
      end
    end
    if (pool.size() == 0) begin
      fail("the case has no translated frame for the reset run");
      finish_run();
      return;
    end

    // rst_ctrl_n alone in mid-traffic: traffic, tables, counters and configuration stay
    start_case_stream(0, 3);
    wait_core(97);
    @(posedge clk_ctrl);
    #1.3;
    ctrl_reset_pulse(CTRL_RESET_NS);
    reg_read(REG_ID, data, ACK_SWEEP);
    if (data !== ID_VALUE)
      fail($sformatf("first access after rst_ctrl_n: ID reads 0x%08h", data));
    wait_core(150);
    stream_stop();
    wait_quiet();
    read_counters(value);
    if (value[CNT_FRAMES_IN] != all_starts.size() || value[CNT_FRAMES_OUT] != all_starts.size())
      fail($sformatf("after rst_ctrl_n: frames_in %0d, frames_out %0d, expected %0d",
                     value[CNT_FRAMES_IN], value[CNT_FRAMES_OUT], all_starts.size()));
    check_config("after rst_ctrl_n");
    check_tables("after rst_ctrl_n");

    // trst_n alone in mid-traffic, then IDCODE from the first TCK cycle
    start_case_stream(0, 2);
    wait_core(61);
    tap_reset_pulse(TAP_RESET_NS);
    check_idcode("first scan after trst_n");
    stream_stop();
    wait_quiet();
    read_counters(value);
    if (value[CNT_FRAMES_IN] != all_starts.size() || value[CNT_FRAMES_OUT] != all_starts.size())
      fail($sformatf("after trst_n: frames_in %0d, frames_out %0d, expected %0d",
                     value[CNT_FRAMES_IN], value[CNT_FRAMES_OUT], all_starts.size()));

    // rst_ctrl_n with the port idle after a counter clear. Its request toggle is cleared, which
    // the core must not take for a new access, or it repeats the clear. The extra access in the
    // second round gives the other toggle phase.
    start_case_stream(0, 2);
    for (int round = 0; round < 2; round++) begin
      longint clear_request;
      longint clear_ack;
      wait_core(20);
      ctrl_reset_pulse(CTRL_RESET_NS);
      if (round == 1)
        reg_write(REG_SCRATCH, 32'h0d00_0000);
      reg_write(REG_COUNTER, '0);
      clear_request = ctrl_req_cycle;
      clear_ack = ctrl_ack_cycle;
      wait_core(150);
      ctrl_reset_pulse(CTRL_RESET_NS);
      wait_core(60);
      reg_read(REG_COUNTER, data, ACK_SWEEP);
      low = 0;
      high = 0;
      foreach (all_starts[i]) begin
        if (all_starts[i] > clear_ack && all_starts[i] + 4 <= ctrl_req_cycle)
          low++;
        if (all_starts[i] + 4 >= clear_request && all_starts[i] <= ctrl_ack_cycle)
          high++;
      end
      if (data < low || data > high)
        fail($sformatf("rst_ctrl_n with the port idle, round %0d: frames_in reads %0d, expected %0d to %0d",
                       round, data, low, high));
    end
    stream_stop();
    wait_quiet();

    // rst_ctrl_n in each core cycle of a transfer. The port and master are reset, an access
    // the core took may land, and none is repeated afterwards.
    start_case_stream(0, 0);
    for (int offset = 0; offset < 40; offset++) begin
      int          access;
      logic [31:0] old_value;
      logic [31:0] new_value;
      real         reset_time;
      longint      clear_cycle;
      access = (offset % 2 == 0) ? ACCESS_WRITE_SCRATCH : ACCESS_CLEAR_FRAMES_IN;
      old_value = 32'h0a00_0000 + 32'(offset);
      new_value = 32'hc000_0200 + 32'(offset);
      if (access == ACCESS_WRITE_SCRATCH)
        reg_write(REG_SCRATCH, old_value);
      else
        reg_write(REG_COUNTER, '0);
      clear_cycle = ctrl_req_cycle;
      fork
        in_flight_access(access, new_value, acked, ack_time, data, ACK_REGISTER);
        begin
          @(ctrl_req_raised);
          #(real'(offset) * core_period + 0.29);
          reset_time = $realtime;
          mark = cycle;
          ctrl_reset_pulse(CTRL_RESET_NS);
        end
      join
      if (access == ACCESS_WRITE_SCRATCH) begin
        reg_read(REG_SCRATCH, data, ACK_SWEEP);
        if (data !== new_value && (acked || data !== old_value))
          fail($sformatf("rst_ctrl_n at offset %0d: scratch register reads 0x%08h, wrote 0x%08h then 0x%08h",
                         offset, data, old_value, new_value));
        shadow_reg[REG_SCRATCH] = data;
      end else begin
        // a clear repeated after the reset would lose the frames counted since
        reg_read(REG_COUNTER, data, ACK_SWEEP);
        low = 0;
        high = 0;
        foreach (all_starts[i]) begin
          if (all_starts[i] >= mark + 8 && all_starts[i] + 4 <= ctrl_req_cycle)
            low++;
          if (all_starts[i] + 4 >= clear_cycle && all_starts[i] <= ctrl_ack_cycle)
            high++;
        end
        if (data < low || data > high)
          fail($sformatf("rst_ctrl_n at offset %0d: frames_in reads %0d, expected %0d to %0d",
                         offset, data, low, high));
      end
    end
    stream_stop();
    wait_quiet();
    check_config("after the rst_ctrl_n sweep");
    check_tables("after the rst_ctrl_n sweep");

    // trst_n in a transfer leaves the transfer alone
    for (int offset = 0; offset < 40; offset += 5) begin
      fork
        in_flight_access(ACCESS_WRITE_SCRATCH, 32'h0b00_0000 + 32'(offset), acked, ack_time, data,
                         ACK_REGISTER);
        begin
          @(ctrl_req_raised);
          #(real'(offset) * core_period + 0.61);
          tap_reset_pulse(TAP_RESET_NS);
        end
      join
      if (!acked)
        fail($sformatf("trst_n at offset %0d: access not acknowledged", offset));
      reg_check(REG_SCRATCH, "after trst_n in a transfer");
    end
    check_idcode("after trst_n in transfers");

    // rst_core_n in each core cycle of a transfer. The master holds its request; the port
    // sends it again after the reset unless it was acknowledged before, and acknowledges once.
    for (int offset = 0; offset < 40; offset++) begin
      int          access;
      logic [31:0] new_value;
      access = (offset % 2 == 0) ? ACCESS_WRITE_SCRATCH : ACCESS_READ_HOP_LIMIT;
      new_value = 32'hc633_6400 + 32'(offset);
      if (access == ACCESS_READ_HOP_LIMIT)
        reg_write(REG_HOP_LIMIT, 32'h21 + 32'(offset));
      fork
        in_flight_access(access, new_value, acked, ack_time, data, ACK_SWEEP);
        begin
          @(ctrl_req_raised);
          #(real'(offset) * core_period + 0.43);
          core_reset_pulse(CORE_RESET_NS);
        end
      join
      if (!acked) begin
        fail($sformatf("rst_core_n at offset %0d: access never acknowledged", offset));
        continue;
      end
      if (access == ACCESS_WRITE_SCRATCH) begin
        shadow_reg[REG_SCRATCH] = (ack_time > core_release_time) ? new_value : '0;
        reg_check(REG_SCRATCH, $sformatf("rst_core_n at offset %0d during a write", offset));
      end else begin
        logic [31:0] expected;
        expected = (ack_time > core_release_time) ? HOP_LIMIT_RESET : 32'h21 + 32'(offset);
        if (data[7:0] !== expected[7:0])
          fail($sformatf("rst_core_n at offset %0d: HOP_LIMIT read returns 0x%02h, expected 0x%02h",
                         offset, data[7:0], expected[7:0]));
      end
    end
    check_after_core_reset("after the rst_core_n sweep");

    // rst_core_n alone in mid-traffic; the first access and ingress beat come right after it
    program_case();
    clear_counters();
    start_case_stream(0, 0);
    wait_core(83);
    core_reset_assert();
    #(CORE_RESET_NS);
    @(posedge clk_ctrl);
    #0.7;
    core_reset_release();
    mark = cycle;
    reg_read(REG_STATUS, data, ACK_SWEEP);
    if (data[0] !== 1'b1)
      fail($sformatf("first access after rst_core_n: STATUS reads 0x%08h, sweep not running", data));
    wait_core(100);
    stream_stop();
    wait_quiet();
    read_counters(value);
    low = 0;
    high = 0;
    foreach (all_starts[i]) begin
      if (all_starts[i] >= mark + 3)
        low++;
      if (all_starts[i] + case_frames[pool[0]].beats() + 2 >= mark)
        high++;
    end
    if (value[CNT_FRAMES_IN] < low || value[CNT_FRAMES_IN] > high)
      fail($sformatf("after rst_core_n: frames_in %0d, expected %0d to %0d", value[CNT_FRAMES_IN],
                     low, high));
    check_after_core_reset("after rst_core_n in traffic");

    // all resets together at their minimum lengths, from a random state
    for (int round = 0; round < 3; round++) begin
      int tap_choice;
      program_case();
      start_case_stream(0, 3);
      wait_core(20 + int'($urandom % 40));
      tap_choice = (round + int'($urandom % 2)) % 3;
      fork
        begin
          if (tap_choice == 1) begin
            tap_ir(IR_BIST_RUN);
          end else if (tap_choice == 2) begin
            tap_ir(IR_BYPASS);
            tap_move(1'b1);
            tap_move(1'b0);
            tap_move(1'b0);
            repeat (3)
              tap_move(1'b0);
          end
        end
        begin
          logic [31:0] ignored;
          bit          ignored_ack;
          wait_core(int'($urandom % 200));
          fork
            ctrl_access(1'($urandom), REG_SCRATCH, $urandom, ignored, ignored_ack, ACK_SWEEP);
          join_none
          @(ctrl_req_raised);
          wait_core(int'($urandom % 20));
        end
      join
      ctrl_reset_assert();
      core_reset_assert();
      tap_reset_assert();
      #(CORE_RESET_NS);
      ctrl_reset_release();
      core_reset_release();
      #(TAP_RESET_NS - CORE_RESET_NS);
      trst_n = 1'b1;
      stream_stop();
      fork
        reg_check(REG_ID, "first access after all resets", ACK_SWEEP);
        check_idcode("first scan after all resets");
      join
      begin
        logic [13:0] status;
        tap_ir(IR_BIST_STATUS);
        bist_status(status);
        if (status !== '0)
          fail($sformatf("BIST status 0x%04h after all resets", status));
      end
      wait_quiet();
      check_after_core_reset($sformatf("all resets, round %0d", round));
    end

    // everything translates again once programmed
    program_case();
    clear_counters();
    start_case_stream(0, 1);
    wait_core(300);
    stream_stop();
    wait_quiet();
    read_counters(value);
    if (value[CNT_FRAMES_OUT] != all_starts.size())
      fail($sformatf("after the reset run: %0d of %0d frames translated", value[CNT_FRAMES_OUT],
                     all_starts.size()));
    finish_run();
  endtask

  longint bist_cycles;

  // Run length from the specification, section Test, and the tolerance of the window around it.
  // Done crosses into TCK through two flops, so the status first captures it at the second
  // rising TCK edge after the one that follows done.
  localparam int BIST_RUN_CYCLES = 2567;
  localparam int BIST_WINDOW_RISES = 3;

  function automatic int bist_done_rise();
    real done_ns;
    done_ns = real'(BIST_RUN_CYCLES) * core_period;
    return int'($floor((done_ns + TCK_PERIOD_NS / 2.0) / TCK_PERIOD_NS)) + 1 + 2;
  endfunction

  // BIST_RUN, done within the window around the specified length, then a poll if it is late
  task automatic run_bist(output logic [13:0] status);
    logic [63:0] value;
    logic        done;
    int          done_rise;
    tap_ir(IR_BIST_RUN);
    bist_cycles = -1;
    done_rise = bist_done_rise();
    done_at_rise(done_rise - BIST_WINDOW_RISES, done);
    if (done !== 1'b0)
      fail($sformatf("BIST done already at TCK rise %0d after BIST_RUN, expected at %0d",
                     done_rise - BIST_WINDOW_RISES, done_rise));
    done_at_rise(done_rise + BIST_WINDOW_RISES, done);
    if (done === 1'b1) begin
      bist_cycles = longint'((dr_capture_time - ir_update_time) / core_period);
    end else begin
      fail($sformatf("BIST not done at TCK rise %0d after BIST_RUN, expected at %0d",
                     done_rise + BIST_WINDOW_RISES, done_rise));
      forever begin
        tap_dr(1, 64'd0, value);
        if (value[0]) begin
          bist_cycles = cycle - ir_update_cycle;
          break;
        end
        if (cycle - ir_update_cycle > 60000) begin
          fail("BIST does not finish within 60000 core cycles");
          break;
        end
      end
    end
    $display("FIGURE bist_cycles %0d", bist_cycles);
    if (bist_cycles >= 0 && bist_cycles < BIST_MIN_CYCLES)
      fail($sformatf("BIST done after %0d cycles, March C- needs %0d", bist_cycles,
                     BIST_MIN_CYCLES));
    bist_status(status);
  endtask

  task automatic send_pool_frames(int count, int kind);
    expect_kind = kind;
    for (int i = 0; i < count; i++)
      send_frame(pool[i % pool.size()], 1 + i % 3);
    wait_quiet();
  endtask

  task automatic expect_unknown_vni(string what);
    logic [31:0] count_start;
    logic [31:0] count_end;
    reg_read(REG_COUNTER + 16'(4 * CNT_UNKNOWN_VNI), count_start);
    send_pool_frames(8, EXPECT_DROP);
    reg_read(REG_COUNTER + 16'(4 * CNT_UNKNOWN_VNI), count_end);
    if (count_end - count_start != 8)
      fail($sformatf("%s: %0d of 8 frames dropped as unknown VNI", what, count_end - count_start));
  endtask

  task automatic test_bist();
    logic [13:0] status;
    logic [13:0] again;
    logic [31:0] data;
    logic [31:0] value [NUM_COUNTERS];

    power_on();
    load_case("tests/cases/workload.txt");
    program_case();
    if (pool.size() == 0) begin
      fail("the case has no translated frame for the BIST run");
      finish_run();
      return;
    end
    foreach (case_write_addr[i])
      if (case_write_addr[i] == REG_TENANT_CMD && case_write_data[i][8] && check_tenant < 0)
        check_tenant = case_write_data[i][7:0];
    foreach (case_write_addr[i])
      if (case_write_addr[i] == REG_MAP_CMD && case_write_data[i][8] && check_way < 0) begin
        check_way = case_write_data[i][9];
        check_index = case_write_data[i][7:0];
      end
    send_pool_frames(16, EXPECT_CASE);
    tap_ir(IR_BIST_STATUS);
    bist_status(status);
    if (status !== '0)
      fail($sformatf("BIST status 0x%04h before any run", status));

    // complete run; frames arriving meanwhile are dropped
    fork
      run_bist(status);
      begin
        logic [31:0] init_before;
        logic [31:0] init_after;
        wait_core(600);
        reg_read(REG_STATUS, data);
        if (data[1] !== 1'b1)
          fail($sformatf("STATUS 0x%08h while BIST runs", data));
        reg_read(REG_COUNTER + 16'(4 * CNT_INIT), init_before);
        send_pool_frames(6, EXPECT_DROP);
        reg_read(REG_COUNTER + 16'(4 * CNT_INIT), init_after);
        if (init_after - init_before != 6)
          fail($sformatf("%0d of 6 frames during BIST counted as init drops",
                         init_after - init_before));
      end
    join
    if (status !== 14'b0000_0000_0000_11)
      fail($sformatf("BIST status 0x%04h, expected done and pass", status));

    // leaving BIST_RUN releases the tables and sweeps them
    tap_ir(IR_BIST_STATUS);
    reg_read(REG_STATUS, data);
    if (data[1:0] !== 2'b01)
      fail($sformatf("STATUS 0x%08h just after BIST released the tables", data));
    wait_sweep("sweep after BIST");
    bist_status(again);
    if (again !== status)
      fail($sformatf("BIST_STATUS reads 0x%04h after the run, BIST_RUN gave 0x%04h", again,
                     status));
    shadow_core_tables();
    check_tables("after BIST");
    expect_unknown_vni("after BIST");

    // a TAP reset after a run starts nothing
    program_case();
    tap_reset_pulse(TAP_RESET_NS);
    for (int i = 0; i < 4; i++) begin
      wait_core(100);
      reg_read(REG_STATUS, data);
      if (data[1:0] !== 2'b00)
        fail($sformatf("STATUS 0x%08h after trst_n with no BIST asked for", data));
    end
    send_pool_frames(16, EXPECT_CASE);
    check_tables("after trst_n");

    // a TAP reset in mid-run aborts it and the sweep leaves no valid entry
    tap_reset_tms();
    tap_ir(IR_BIST_RUN);
    wait_core(1000);
    reg_read(REG_STATUS, data);
    if (data[1] !== 1'b1)
      fail($sformatf("STATUS 0x%08h while BIST runs", data));
    tap_reset_pulse(TAP_RESET_NS);
    check_idcode("after trst_n in BIST");
    wait_sweep("sweep after an aborted BIST");
    shadow_core_tables();
    check_tables("after an aborted BIST");
    expect_unknown_vni("after an aborted BIST");

    read_counters(value);
    check_counter_sum(value, "BIST run");
    finish_run();
  endtask

  function automatic void shadow_core_tables();
    for (int i = 0; i < 256; i++) begin
      shadow_tenant[i] = '0;
      shadow_map[0][i] = '0;
      shadow_map[1][i] = '0;
    end
  endfunction

  task automatic test_bist_fail();
    logic [13:0] status;
    logic [13:0] again;
    string       fault;
    int          macro;
    power_on();
    if (!$value$plusargs("ram_fault=%s", fault) || !$value$plusargs("fail_macro=%d", macro)
        || macro < 0 || macro > 11) begin
      fail("bist_fail needs +ram_fault=TEXT and +fail_macro=0..11");
      finish_run();
      return;
    end
    tap_reset_tms();
    tap_ir(IR_BIST_STATUS);
    bist_status(status);
    if (status !== '0)
      fail($sformatf("BIST status 0x%04h before any run", status));
    run_bist(status);
    if (status !== {12'(1) << macro, 1'b0, 1'b1})
      fail($sformatf("BIST status 0x%04h with %s failing, expected fail bit %0d alone", status,
                     fault, macro));
    tap_ir(IR_BIST_STATUS);
    bist_status(again);
    if (again !== status)
      fail($sformatf("BIST_STATUS reads 0x%04h, BIST_RUN gave 0x%04h", again, status));
    finish_run();
  endtask

  // Configuration writes in traffic

  // One write into a register's log, with its request and acknowledge cycles
  task automatic config_write(int register, logic [31:0] value);
    config_log_register.push_back(register);
    config_log_req.push_back(NEVER);
    config_log_ack.push_back(NEVER);
    config_log_value.push_back(value & reg_mask(config_address[register]));
    fork
      begin
        @(ctrl_req_raised);
        config_log_req[$] = ctrl_req_cycle;
      end
      reg_write(config_address[register], value);
    join
    config_log_ack[$] = ctrl_ack_cycle;
  endtask

  // A burst of back-to-back frames that starts offset cycles later in each round, and a write
  // raised at a fixed clk_ctrl edge, so that the write lands one cycle further into the burst
  // from one round to the next. The first half of the rounds starts a frame every two cycles,
  // the second half every three.
  localparam int CONFIG_ROUNDS = 14;
  localparam int CONFIG_BURST = 32;

  task automatic config_round(int register, int round, logic [31:0] value, int frames[$]);
    int gap;
    int offset;
    gap = (round < CONFIG_ROUNDS / 2) ? 0 : 1;
    offset = round % (CONFIG_ROUNDS / 2);
    while (!stream_idle())
      @(core_tick);
    @(posedge clk_ctrl);
    for (int j = 0; j < CONFIG_BURST; j++)
      send_frame(frames[$urandom % frames.size()], (j == 0) ? offset : gap);
    wait_ctrl(3);
    config_write(register, value);
  endtask

  task automatic test_config_traffic();
    int          outer_v4[$];
    int          outer_v6[$];
    int          sizes[$];
    int          threshold;
    int          versions[$];
    logic [31:0] value [NUM_COUNTERS];

    power_on();
    load_case("tests/cases/workload.txt");
    program_case();
    clear_counters();
    config_address = '{REG_LOCAL_IPV4, REG_HOP_LIMIT, REG_LOCAL_IPV6, REG_LOCAL_IPV6 + 16'd4,
                       REG_LOCAL_IPV6 + 16'd8, REG_LOCAL_IPV6 + 16'd12, REG_LOCAL_MAC_HI,
                       REG_LOCAL_MAC_LO, REG_IPV6_MTU};
    config_name = '{"LOCAL_IPV4", "OUTER_HOP_LIMIT", "LOCAL_IPV6_0", "LOCAL_IPV6_1", "LOCAL_IPV6_2",
                    "LOCAL_IPV6_3", "LOCAL_MAC_HI", "LOCAL_MAC_LO", "IPV6_MTU"};
    for (int r = 0; r < CONFIG_COUNT; r++) begin
      config_log_register.push_back(r);
      config_log_req.push_back(-NEVER);
      config_log_ack.push_back(-NEVER);
      config_log_value.push_back(shadow_reg[config_address[r]] & reg_mask(config_address[r]));
    end

    // frames by egress outer family, and the MTU threshold that drops half of those it can drop
    foreach (pool[p]) begin
      int size;
      if (case_expect[case_frames[pool[p]].seq].get_word(12) == 16'h0800)
        outer_v4.push_back(pool[p]);
      else
        outer_v6.push_back(pool[p]);
      if (mtu_size(case_frames[pool[p]], size)) begin
        config_mtu_size[pool[p]] = size;
        sizes.push_back(size);
      end
    end
    if (outer_v4.size() == 0 || outer_v6.size() == 0 || sizes.size() < 2) begin
      fail("the case lacks frames of one egress family or inner IPv4 frames without DF");
      finish_run();
      return;
    end
    sizes.sort();
    threshold = sizes[sizes.size() / 2] - 1;
    $display("config run: %0d outer IPv4 and %0d outer IPv6 frames, %0d inner IPv4 without DF, MTU %0d and %0d",
             outer_v4.size(), outer_v6.size(), sizes.size(), IPV6_MTU_RESET, threshold);

    checksum_monitor = 1;
    expect_kind = EXPECT_CONFIG;
    for (int r = 0; r < CONFIG_COUNT; r++) begin
      record_tag = r;
      config_mtu_live |= (r == CONFIG_MTU);
      for (int round = 0; round < CONFIG_ROUNDS; round++) begin
        logic [31:0] old_value;
        logic [31:0] new_value;
        old_value = shadow_reg[config_address[r]] & reg_mask(config_address[r]);
        case (r)
          CONFIG_HOP_LIMIT: new_value = 32'd1 + ($urandom % 255);
          CONFIG_MTU: new_value = (round % 2 == 0) ? threshold : IPV6_MTU_RESET;
          default: new_value = $urandom;
        endcase
        if (r != CONFIG_MTU && (new_value & reg_mask(config_address[r])) == old_value)
          new_value = ~new_value;
        if (r == CONFIG_IPV4)
          config_round(r, round, new_value, outer_v4);
        else if (r >= CONFIG_IPV6 && r < CONFIG_IPV6 + 4)
          config_round(r, round, new_value, outer_v6);
        else
          config_round(r, round, new_value, pool);
      end
    end
    record_tag = -1;
    wait_quiet();

    // frames that only one MTU value could have decided
    foreach (either_records[i]) begin
      bit can_drop;
      bit can_keep;
      int size;
      size = config_mtu_size[either_records[i].frame];
      config_versions(CONFIG_MTU, either_records[i].start, versions);
      can_drop = 0;
      can_keep = 0;
      foreach (versions[v]) begin
        if (config_log_value[versions[v]] < size)
          can_drop = 1;
        else
          can_keep = 1;
      end
      if (can_drop && can_keep)
        config_window_frames[CONFIG_MTU]++;
      if (record_emitted.exists(either_records[i].id) && !can_keep)
        fail($sformatf("%s: IPv6 size %0d translated, but IPV6_MTU was %0d", record_name(either_records[i]),
                       size, config_log_value[versions[0]]));
      if (!record_emitted.exists(either_records[i].id) && !can_drop)
        fail($sformatf("%s: IPv6 size %0d dropped, but IPV6_MTU was %0d", record_name(either_records[i]),
                       size, config_log_value[versions[0]]));
    end

    read_counters(value);
    check_counter_sum(value, "config run");
    if (value[CNT_FRAMES_OUT] != emitted || value[CNT_MTU] != dropped)
      fail($sformatf("config run: frames_out %0d and mtu %0d, the bench saw %0d translated and %0d dropped",
                     value[CNT_FRAMES_OUT], value[CNT_MTU], emitted, dropped));
    for (int r = 0; r < CONFIG_COUNT; r++) begin
      int writes;
      writes = -1;
      foreach (config_log_register[i])
        writes += (config_log_register[i] == r);
      if (r == CONFIG_MTU)
        $display("%s: %0d writes, %0d frames translated, %0d dropped, %0d decided in a write window",
                 config_name[r], writes, config_frames[r], dropped, config_window_frames[r]);
      else
        $display("%s: %0d writes, %0d frames, %0d of them in a write window, %0d wrong", config_name[r],
                 writes, config_frames[r], config_window_frames[r], config_wrong[r]);
    end
    // a value may come only from a write acknowledged at most CONFIG_EITHER cycles after the
    // frame's start, or from the last one acknowledged before it
    foreach (carried_version[i]) begin
      int k;
      k = carried_version[i];
      if (config_log_ack[k] > carried_start[i] + CONFIG_EITHER)
        fail($sformatf("frame started at cycle %0d carries the %s value written with acknowledge at cycle %0d",
                       carried_start[i], config_name[config_log_register[k]], config_log_ack[k]));
    end
    $display("configuration window: %0d register values checked against %0d cycles before the acknowledge",
             carried_version.size(), CONFIG_EITHER);
    check_config("after the writes in traffic");
    finish_run();
  endtask

  // BIST under load

  // Instruction scan that stops in Pause-IR, so that the update comes at a known TCK edge
  task automatic tap_ir_hold(logic [3:0] code);
    logic [3:0] captured;
    bit         bit_out;
    tap_to_idle();
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < 4; i++) begin
      tap_clock(i == 3, code[i], bit_out);
      captured[i] = bit_out;
    end
    tap_move(1'b0);
    if (captured[1:0] !== 2'b01)
      fail($sformatf("IR capture reads %b, expected xx01", captured));
  endtask

  // From Pause-IR after a falling TCK edge: idle cycles, then Exit2, Update and the falling
  // edge that updates the instruction, 20 ns apart.
  localparam int BIST_LEAD_TCK = 4;

  function automatic longint planned_update();
    return cycle + longint'($rtoi(real'(BIST_LEAD_TCK + 3) * TCK_PERIOD_NS / core_period));
  endfunction

  task automatic release_ir();
    repeat (BIST_LEAD_TCK)
      tap_move(1'b0);
    tap_to_idle();
    if (ir_update_cycle != bist_update_cycle)
      fail($sformatf("bench: BIST_RUN updated at cycle %0d, planned for %0d", ir_update_cycle,
                     bist_update_cycle));
  endtask

  // done and pass on a loaded pipe, where the run may take longer than on an idle one
  task automatic bist_wait_done(string what);
    logic [63:0] value;
    logic [13:0] status;
    forever begin
      tap_dr(1, 64'd0, value);
      if (value[0])
        break;
      if (cycle - ir_update_cycle > 60000) begin
        fail($sformatf("%s: BIST does not finish within 60000 core cycles", what));
        break;
      end
    end
    bist_status(status);
    if (status !== 14'b0000_0000_0000_11)
      fail($sformatf("%s: BIST status 0x%04h, expected done and pass", what, status));
  endtask

  // BIST_RUN updated phase cycles after the start of the third of six back-to-back long
  // frames. The tables are programmed again after each run's sweep.
  task automatic bist_phase(int phase, int long_pool[$]);
    int          frames [6];
    int          remaining;
    int          done_rise;
    logic        done;
    int          gap;
    int          first;
    int          drops;
    int          dropped_before;
    int          emitted_before;
    logic [31:0] init_before;
    logic [31:0] out_before;
    logic [31:0] init_after;
    logic [31:0] out_after;
    logic [31:0] status;

    program_case();
    wait_quiet();
    reg_read(REG_COUNTER + 16'(4 * CNT_INIT), init_before);
    reg_read(REG_COUNTER + 16'(4 * CNT_FRAMES_OUT), out_before);
    dropped_before = dropped;
    emitted_before = emitted;
    foreach (frames[i])
      frames[i] = long_pool[$urandom % long_pool.size()];

    tap_ir_hold(IR_BIST_RUN);
    @(negedge tck);
    #0.5;
    bist_update_cycle = planned_update();
    gap = int'(bist_update_cycle - cycle) - phase - case_frames[frames[0]].beats()
          - case_frames[frames[1]].beats() - 2;
    first = all_starts.size();
    expect_kind = EXPECT_BIST;
    foreach (frames[i])
      send_frame(frames[i], (i == 0) ? gap : 0);
    release_ir();
    while (all_starts.size() < first + 3)
      @(core_tick);
    if (bist_update_cycle - all_starts[first + 2] != phase)
      fail($sformatf("bench: BIST_RUN updated %0d cycles into the frame, planned %0d",
                     bist_update_cycle - all_starts[first + 2], phase));

    // the run waits for the last frame that started before BIST took the tables
    while (cycle < bist_update_cycle + BIST_AFTER)
      @(core_tick);
    remaining = 0;
    for (int i = first; i < first + 6 && i < all_starts.size(); i++)
      if (all_starts[i] < bist_update_cycle + BIST_AFTER)
        if (all_starts[i] + case_frames[frames[i - first]].beats() - bist_update_cycle > remaining)
          remaining = int'(all_starts[i] + case_frames[frames[i - first]].beats() - bist_update_cycle);
    done_rise = int'($floor((real'(BIST_RUN_CYCLES + remaining + 12) * core_period
                            + TCK_PERIOD_NS / 2.0) / TCK_PERIOD_NS)) + 1 + 2;
    done_at_rise(done_rise, done);
    if (done !== 1'b1)
      fail($sformatf("BIST_RUN %0d cycles into a frame, %0d beats to come: BIST not done at TCK rise %0d, for %0d core cycles",
                     phase, remaining, done_rise, BIST_RUN_CYCLES + remaining + 12));
    bist_wait_done($sformatf("BIST_RUN %0d cycles into a frame", phase));
    tap_ir(IR_BIST_STATUS);
    wait_sweep("sweep after BIST under load");
    shadow_core_tables();
    wait_quiet();

    // every frame dropped is counted as init, every other one translated
    drops = dropped - dropped_before;
    for (int i = first; i < first + 6; i++)
      if (all_starts[i] >= bist_update_cycle + BIST_AFTER)
        drops++;
    reg_read(REG_COUNTER + 16'(4 * CNT_INIT), init_after);
    reg_read(REG_COUNTER + 16'(4 * CNT_FRAMES_OUT), out_after);
    if (init_after - init_before != drops || out_after - out_before != emitted - emitted_before)
      fail($sformatf("BIST_RUN %0d cycles into a frame: init %0d and frames_out %0d, the bench saw %0d dropped and %0d translated",
                     phase, init_after - init_before, out_after - out_before, drops,
                     emitted - emitted_before));
    $display("BIST_RUN %0d cycles into a %0d-beat frame: %0d translated, %0d dropped as init", phase,
             case_frames[frames[2]].beats(), emitted - emitted_before, drops);
    reg_read(REG_STATUS, status);
    if (status[2:0] !== 3'b000)
      fail($sformatf("STATUS 0x%08h after BIST under load", status));
    expect_kind = EXPECT_DROP;
  endtask

  // A posted mapping write held for its slot under full load when BIST takes the tables.
  // Whether it lands before the run or is lost, the sweep after the run leaves the entry empty.
  task automatic held_write_bist(int offset, bit way, logic [7:0] index, int short_pool[$]);
    logic [191:0] entry;
    logic [31:0]  status;
    longint       request;
    longint       acknowledge;

    entry = {18'd0, {4{$urandom}}, 12'h5a5, 1'b0, 1'b1};
    for (int i = 0; i < 6; i++)
      reg_write(REG_MAP_DATA + 16'(4 * i), entry[32 * i +: 32]);
    expect_kind = EXPECT_DROP;
    stream_pool = short_pool;
    stream_start(0, 0);
    wait_core(80);

    tap_ir_hold(IR_BIST_RUN);
    @(negedge tck);
    #0.5;
    bist_update_cycle = planned_update();
    fork
      release_ir();
      begin
        wait_core(int'(bist_update_cycle - cycle) - offset - 2);
        reg_write(REG_MAP_CMD, {22'd0, way, 1'b1, index});
        request = ctrl_req_cycle;
        acknowledge = ctrl_ack_cycle;
      end
    join
    if (acknowledge >= bist_update_cycle)
      fail($sformatf("bench: MAP_CMD write acknowledged at cycle %0d, after the BIST_RUN update at %0d",
                     acknowledge, bist_update_cycle));
    $display("held mapping write: request at cycle %0d, acknowledge at %0d, BIST_RUN update at %0d",
             request, acknowledge, bist_update_cycle);

    bist_wait_done($sformatf("BIST_RUN %0d cycles after a MAP_CMD write", bist_update_cycle - request));
    tap_ir(IR_BIST_STATUS);
    wait_core(300);
    stream_stop();
    wait_quiet();
    shadow_core_tables();
    reg_read(REG_STATUS, status);
    if (status[2:0] !== 3'b000)
      fail($sformatf("held mapping write across BIST: STATUS 0x%08h", status));
    map_check(way, index, $sformatf("MAP_CMD write %0d cycles before BIST_RUN",
                                    bist_update_cycle - request));
  endtask

  task automatic test_bist_traffic();
    int          long_pool[$];
    int          short_pool[$];
    int          phases[$];
    logic [31:0] value [NUM_COUNTERS];

    power_on();
    load_case("tests/cases/long_frames.txt");
    foreach (case_frames[i]) begin
      if (case_expect.exists(case_frames[i].seq) && case_frames[i].beats() >= 20
          && case_frames[i].beats() <= 30)
        long_pool.push_back(i);
      if (case_drop.exists(case_frames[i].seq) && case_frames[i].beats() == 2)
        short_pool.push_back(i);
    end
    if (long_pool.size() == 0 || short_pool.size() == 0) begin
      fail("the case lacks translated frames of 20 to 30 beats or dropped two-beat frames");
      finish_run();
      return;
    end

    phases = '{2, 6, 10, 13, 17, 21, 25};
    foreach (phases[i])
      bist_phase(phases[i], long_pool);

    held_write_bist(44, 1'b0, 8'h3c, short_pool);
    held_write_bist(52, 1'b1, 8'hc3, short_pool);
    held_write_bist(60, 1'b0, 8'h81, short_pool);

    read_counters(value);
    check_counter_sum(value, "BIST under load");
    finish_run();
  endtask

  // A core reset released just before an edge, with one-beat frames at the first and third
  // edges after it. The reset synchronizer holds the first two edges in reset, unless test
  // mode bypasses it.
  task automatic release_count(output logic [31:0] count);
    drive_manual = 1;
    @(core_tick);
    s_axis_tvalid <= 1'b0;
    #(0.3 * core_period);
    core_reset_assert();
    #(CORE_RESET_NS + 1.0);
    @(core_tick);
    #(0.25 * core_period);
    core_reset_release();
    s_axis_tvalid = 1'b1;
    s_axis_tlast = 1'b1;
    s_axis_tkeep = '1;
    s_axis_tdata = {16{32'h0bad_f00d}};
    @(core_tick);
    s_axis_tvalid <= 1'b0;
    @(core_tick);
    s_axis_tvalid <= 1'b1;
    @(core_tick);
    s_axis_tvalid <= 1'b0;
    s_axis_tlast <= 1'b0;
    drive_manual = 0;
    wait_core(60);
    reg_read(REG_COUNTER + 16'(4 * CNT_FRAMES_IN), count, ACK_SWEEP);
  endtask

  task automatic test_tap();
    logic [63:0] value;
    logic [31:0] count;
    logic [13:0] status;
    logic [3:0]  codes [7];
    logic [23:0] pattern;

    power_on();
    pattern = 24'hc3_5a96;

    // trst_n with TCK stopped, from the middle of a scan
    tap_reset_tms();
    tap_ir(IR_BYPASS);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    tap_move(1'b0);
    @(negedge tck);
    tck_enable = 0;
    #(2.0 * TCK_PERIOD_NS);
    tap_reset_pulse(TAP_RESET_NS + 3.0);
    #(TCK_PERIOD_NS);
    tck_enable = 1;
    check_idcode("after trst_n with TCK stopped");

    // TMS reset from another instruction
    tap_ir(IR_BYPASS);
    tap_reset_tms();
    check_idcode("after the TMS reset");

    // BYPASS is one bit that captures 0, and so are the unused codes
    codes = '{IR_BYPASS, 4'b0000, 4'b0101, 4'b0110, 4'b1010, 4'b1110, IR_SCAN_MODE};
    foreach (codes[i]) begin
      tap_ir(codes[i]);
      tap_dr(24, {40'd0, pattern}, value);
      if (value[23:0] !== {pattern[22:0], 1'b0})
        fail($sformatf("IR %b: data register shifts out %h, expected one-bit bypass", codes[i],
                       value[23:0]));
    end

    // IDCODE and BIST status lengths and values
    tap_ir(IR_IDCODE);
    check_idcode("IDCODE instruction");
    tap_ir(IR_BIST_STATUS);
    bist_status(status);
    if (status !== '0)
      fail($sformatf("BIST status 0x%04h before any run", status));

    // test mode: only SCAN_MODE bypasses the reset synchronizers
    tap_ir(IR_IDCODE);
    release_count(count);
    if (count != 1)
      fail($sformatf("IDCODE: %0d frames counted around a core reset release, expected 1", count));
    tap_ir(IR_SCAN_MODE);
    release_count(count);
    if (count != 2)
      fail($sformatf("SCAN_MODE: %0d frames counted around a core reset release, expected 2",
                     count));
    tap_ir(IR_BYPASS);
    release_count(count);
    if (count != 1)
      fail($sformatf("BYPASS after SCAN_MODE: %0d frames counted, expected 1", count));
    tap_ir(IR_SCAN_MODE);
    tap_reset_tms();
    release_count(count);
    if (count != 1)
      fail($sformatf("TMS reset after SCAN_MODE: %0d frames counted, expected 1", count));
    tap_ir(IR_SCAN_MODE);
    tap_reset_pulse(TAP_RESET_NS);
    release_count(count);
    if (count != 1)
      fail($sformatf("trst_n after SCAN_MODE: %0d frames counted, expected 1", count));
    check_idcode("end of TAP run");
    finish_run();
  endtask

  initial begin
    real limit_ns;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    case (test_name)
      "workload", "mixed": limit_ns = 400000.0;
      "tap": limit_ns = 100000.0;
      default: limit_ns = 600000.0;
    endcase
    fork
      begin
        #(limit_ns);
        $display("ERROR: watchdog after %0.0f ns in run %s", limit_ns, test_name);
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    join_none

    case (test_name)
      "workload": run_case_test("workload");
      "mixed": run_case_test("mixed");
      "tables": test_tables();
      "resets": test_resets();
      "bist": test_bist();
      "bist_fail": test_bist_fail();
      "config_traffic": test_config_traffic();
      "bist_traffic": test_bist_traffic();
      "tap": test_tap();
      default: begin
        int    fd;
        string path;
        if (!$value$plusargs("case=%s", path))
          path = {"tests/cases/", test_name, ".txt"};
        fd = $fopen(path, "r");
        if (fd == 0) begin
          $display("ERROR: unknown run '%s'", test_name);
          $display("BENCH FAIL: no such run");
          $finish;
        end
        $fclose(fd);
        run_case_test(test_name);
      end
    endcase
  end

endmodule
