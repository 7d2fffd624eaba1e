// Cobblestone-SIIT pipe. VXLAN frames enter on s_axis, the header path rebuilds the outer
// and inner headers while the payload waits in the delay line, and the realigner merges the
// two so that every frame leaves m_axis exactly LATENCY cycles after it entered. Registers
// and tables are reached through the request/acknowledge port in clk_ctrl, and the TAP in
// tck selects the test modes and runs memory BIST.
module siit_pipe
  import siit_pkg::*;
#(
  parameter int HDR_WINDOW_BYTES = 144
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_ctrl,
  input  logic         rst_ctrl_n,
  input  logic         tck,
  input  logic         trst_n,

  // ingress, west edge
  input  logic         s_axis_tvalid,
  input  logic [511:0] s_axis_tdata,
  input  logic [63:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,

  // egress, east edge
  output logic         m_axis_tvalid,
  output logic [511:0] m_axis_tdata,
  output logic [63:0]  m_axis_tkeep,
  output logic         m_axis_tlast,

  // register port
  input  logic         ctrl_req,
  input  logic         ctrl_we,
  input  logic [15:0]  ctrl_addr,
  input  logic [31:0]  ctrl_wdata,
  output logic         ctrl_ack,
  output logic [31:0]  ctrl_rdata,

  // test
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  output logic         tdo_en,
  input  logic         scan_en,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out
);

  // chains are stitched after placement
  assign scan_out = '0;

  // test access port
  logic        test_mode;
  logic        bist_run;
  logic        bist_done;
  logic [11:0] bist_failed;

  tap u_tap (
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .tdo_en      (tdo_en),
    .test_mode   (test_mode),
    .bist_run    (bist_run),
    .bist_done   (bist_done),
    .bist_failed (bist_failed)
  );

  // domain resets
  logic rst_core;
  logic rst_ctrl;

  reset_sync u_rst_core (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .rst       (rst_core)
  );

  reset_sync u_rst_ctrl (
    .clk       (clk_ctrl),
    .rst_n     (rst_ctrl_n),
    .test_mode (test_mode),
    .rst       (rst_ctrl)
  );

  // memory BIST
  bist_t       bist;
  bist_t       bist_line;
  logic        line_free;
  logic        line_wait;
  logic [11:0] bist_fail;

  mbist u_mbist (
    .clk         (clk_core),
    .rst         (rst_core),
    .scan_en     (scan_en),
    .bist_run    (bist_run),
    .bist        (bist),
    .line_free   (line_free),
    .bist_line   (bist_line),
    .line_wait   (line_wait),
    .bist_fail   (bist_fail),
    .bist_done   (bist_done),
    .bist_failed (bist_failed)
  );

  // ingress
  beat_t beat_raw;
  beat_t beat_in;
  logic  frame_start;
  logic  interface_error;

  ingress u_ingress (
    .clk             (clk_core),
    .rst             (rst_core),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tkeep    (s_axis_tkeep),
    .s_axis_tlast    (s_axis_tlast),
    .beat_raw        (beat_raw),
    .beat            (beat_in),
    .frame_start     (frame_start),
    .interface_error (interface_error)
  );

  // register port and tables
  config_t        cfg;
  logic           req_toggle;
  logic           req_we;
  logic [15:0]    req_addr;
  logic [31:0]    req_wdata;
  logic           ack_toggle;
  logic [31:0]    rsp_rdata;
  logic           tables_busy;
  logic           sweep_active;
  logic [7:0]     sweep_index;
  logic           tenant_cmd_valid;
  logic           tenant_cmd_we;
  logic [7:0]     tenant_cmd_index;
  logic [255:0]   tenant_cmd_wdata;
  logic           tenant_cmd_done;
  logic [255:0]   tenant_cmd_rdata;
  logic           map_cmd_valid;
  logic           map_cmd_we;
  logic           map_cmd_way;
  logic [7:0]     map_cmd_index;
  logic [191:0]   map_cmd_wdata;
  logic           map_cmd_done;
  logic [191:0]   map_cmd_rdata;
  logic           map_held;
  logic           decision_valid;
  logic [3:0]     decision_drop;
  logic           late_length;

  ctrl_port u_ctrl_port (
    .clk        (clk_ctrl),
    .rst        (rst_ctrl),
    .rst_core   (rst_core),
    .ctrl_req   (ctrl_req),
    .ctrl_we    (ctrl_we),
    .ctrl_addr  (ctrl_addr),
    .ctrl_wdata (ctrl_wdata),
    .ctrl_ack   (ctrl_ack),
    .ctrl_rdata (ctrl_rdata),
    .req_toggle (req_toggle),
    .req_we     (req_we),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .ack_toggle (ack_toggle),
    .rsp_rdata  (rsp_rdata)
  );

  table_access u_table_access (
    .clk              (clk_core),
    .rst              (rst_core),
    .rst_ctrl         (rst_ctrl),
    .scan_en          (scan_en),
    .req_toggle       (req_toggle),
    .req_we           (req_we),
    .req_addr         (req_addr),
    .req_wdata        (req_wdata),
    .ack_toggle       (ack_toggle),
    .rsp_rdata        (rsp_rdata),
    .cfg              (cfg),
    .bist_active      (bist.sel),
    .tables_busy      (tables_busy),
    .sweep_active     (sweep_active),
    .sweep_index      (sweep_index),
    .tenant_cmd_valid (tenant_cmd_valid),
    .tenant_cmd_we    (tenant_cmd_we),
    .tenant_cmd_index (tenant_cmd_index),
    .tenant_cmd_wdata (tenant_cmd_wdata),
    .tenant_cmd_done  (tenant_cmd_done),
    .tenant_cmd_rdata (tenant_cmd_rdata),
    .map_cmd_valid    (map_cmd_valid),
    .map_cmd_we       (map_cmd_we),
    .map_cmd_way      (map_cmd_way),
    .map_cmd_index    (map_cmd_index),
    .map_cmd_wdata    (map_cmd_wdata),
    .map_cmd_done     (map_cmd_done),
    .map_cmd_rdata    (map_cmd_rdata),
    .map_held         (map_held),
    .frame_start      (frame_start),
    .decision_valid   (decision_valid),
    .decision_drop    (decision_drop),
    .late_length      (late_length),
    .interface_error  (interface_error)
  );

  // parser
  logic    vni_valid;
  logic [23:0] vni;
  parsed_t parsed;

  parser #(
    .HDR_WINDOW_BYTES (HDR_WINDOW_BYTES)
  ) u_parser (
    .clk       (clk_core),
    .rst       (rst_core),
    .beat_raw  (beat_raw),
    .beat      (beat_in),
    .mtu       (cfg.mtu),
    .vni_valid (vni_valid),
    .vni       (vni),
    .parsed    (parsed)
  );

  // tenant lookup
  logic    tag_valid;
  logic [11:0] tag;
  tenant_t tenant;

  tenant_lookup u_tenant_lookup (
    .clk              (clk_core),
    .rst              (rst_core),
    .vni_valid        (vni_valid),
    .vni              (vni),
    .tag_valid        (tag_valid),
    .tag              (tag),
    .tenant           (tenant),
    .tables_busy      (tables_busy),
    .sweep_active     (sweep_active),
    .sweep_index      (sweep_index),
    .cmd_valid        (tenant_cmd_valid),
    .cmd_we           (tenant_cmd_we),
    .cmd_index        (tenant_cmd_index),
    .cmd_wdata        (tenant_cmd_wdata),
    .cmd_done         (tenant_cmd_done),
    .cmd_rdata        (tenant_cmd_rdata),
    .bist             (bist),
    .bist_fail        (bist_fail[5:4])
  );

  // address mapping
  mapped_t mapped;

  addr_map u_addr_map (
    .clk              (clk_core),
    .rst              (rst_core),
    .parsed           (parsed),
    .tag_valid        (tag_valid),
    .tag              (tag),
    .mapped           (mapped),
    .tables_busy      (tables_busy),
    .sweep_active     (sweep_active),
    .sweep_index      (sweep_index),
    .cmd_valid        (map_cmd_valid),
    .cmd_we           (map_cmd_we),
    .cmd_way          (map_cmd_way),
    .cmd_index        (map_cmd_index),
    .cmd_wdata        (map_cmd_wdata),
    .cmd_done         (map_cmd_done),
    .cmd_rdata        (map_cmd_rdata),
    .held             (map_held),
    .bist             (bist),
    .bist_fail        (bist_fail[11:6])
  );

  // header context carried to the translator (c11) and encapsulator (c13)
  parsed_t     parsed_pipe [7:13];
  tenant_t     tenant_pipe [8:13];
  logic [13:7] parsed_valid;
  logic [13:8] tenant_valid;
  parsed_t     parsed_c11;
  parsed_t     parsed_c13;
  tenant_t     tenant_c11;
  tenant_t     tenant_c13;

  always_ff @(posedge clk_core) begin
    parsed_pipe[7] <= parsed;
    tenant_pipe[8] <= tenant;
    for (int stage = 8; stage <= 13; stage++)
      parsed_pipe[stage] <= parsed_pipe[stage - 1];
    for (int stage = 9; stage <= 13; stage++)
      tenant_pipe[stage] <= tenant_pipe[stage - 1];
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      parsed_valid <= '0;
      tenant_valid <= '0;
    end else begin
      parsed_valid <= {parsed_valid[12:7], parsed.valid};
      tenant_valid <= {tenant_valid[12:8], tenant.valid};
    end
  end

  always_comb begin
    parsed_c11 = parsed_pipe[11];
    parsed_c11.valid = parsed_valid[11];
    parsed_c13 = parsed_pipe[13];
    parsed_c13.valid = parsed_valid[13];
    tenant_c11 = tenant_pipe[11];
    tenant_c11.valid = tenant_valid[11];
    tenant_c13 = tenant_pipe[13];
    tenant_c13.valid = tenant_valid[13];
  end

  // translator and encapsulator
  xlat_t xlat;
  hdr_t  hdr;

  translator u_translator (
    .clk    (clk_core),
    .rst    (rst_core),
    .parsed (parsed_c11),
    .tenant (tenant_c11),
    .mapped (mapped),
    .xlat   (xlat)
  );

  assign decision_valid = xlat.valid;
  assign decision_drop = xlat.drop;

  encapsulator u_encapsulator (
    .clk    (clk_core),
    .rst    (rst_core),
    .parsed (parsed_c13),
    .tenant (tenant_c13),
    .xlat   (xlat),
    .cfg    (cfg),
    .hdr    (hdr)
  );

  // payload
  beat_t delayed;

  delay_line u_delay_line (
    .clk       (clk_core),
    .rst       (rst_core),
    .beat_in   (beat_in),
    .beat_out  (delayed),
    .bist      (bist_line),
    .bist_wait (line_wait),
    .line_free (line_free),
    .bist_fail (bist_fail[3:0])
  );

  logic         out_valid;
  logic         out_last;
  logic [63:0]  out_keep;
  logic [511:0] out_data;

  realigner u_realigner (
    .clk         (clk_core),
    .rst         (rst_core),
    .hdr         (hdr),
    .beat        (delayed),
    .out_valid   (out_valid),
    .out_last    (out_last),
    .out_keep    (out_keep),
    .out_data    (out_data),
    .late_length (late_length)
  );

  egress u_egress (
    .clk           (clk_core),
    .rst           (rst_core),
    .in_valid      (out_valid),
    .in_last       (out_last),
    .in_keep       (out_keep),
    .in_data       (out_data),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast)
  );

endmodule
