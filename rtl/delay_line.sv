// Payload delay line. Each beat is written to the bank picked by the parity of a free-running
// slot counter and read back DELAY_CYCLES later from the other bank, so one single-port bank
// writes while the other reads. The beat sideband does not fit the macro word and runs in a
// register line beside the macros, which also decides whether a read slot holds a beat.
module delay_line
  import siit_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  beat_t      beat_in,
  output beat_t      beat_out,
  input  bist_t      bist,
  input  logic       bist_wait,
  output logic       line_free,
  output logic [3:0] bist_fail
);

  localparam int D = DELAY_CYCLES;

  // An even delay would read the bank that is being written in the same cycle.
  if (D % 2 == 0) begin : g_delay_odd
    $error("delay line: DELAY_CYCLES must be odd");
  end

  // sideband line, stage k holds the beat written k cycles ago
  logic [D+2:1]     line_valid;
  logic [D+2:1]     line_sof;
  logic [D+2:1]     line_last;
  logic [D+2:1][6:0] line_count;

  always_ff @(posedge clk) begin
    line_sof <= {line_sof[D+1:1], beat_in.sof};
    line_last <= {line_last[D+1:1], beat_in.last};
    line_count <= {line_count[D+1:1], beat_in.count};
    if (rst)
      line_valid <= '0;
    else
      line_valid <= {line_valid[D+1:1], beat_in.valid};
  end

  // beats that BIST must wait for
  // A frame is live when it starts before BIST wants the macros, which it does from the start
  // of a run, while it waits for them and after it took them. BIST takes them only once no
  // live beat is left to write or read, because the realigner may still forward such a frame.
  logic         frame_live;
  logic         live_in;
  logic [D+1:1] line_live;

  assign live_in = beat_in.valid & (beat_in.sof ? ~(bist.sel | bist_wait) : frame_live);

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_live <= 1'b0;
      line_live <= '0;
    end else begin
      if (beat_in.valid)
        frame_live <= live_in & ~beat_in.last;
      line_live <= {line_live[D:1], live_in};
    end
  end

  assign line_free = ~live_in & ~frame_live & ~(|line_live);

  // slot counters, the read one trails by D
  logic [6:0] write_slot;
  logic [6:0] read_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot <= '0;
      read_slot <= 7'(-D);
    end else begin
      write_slot <= write_slot + 1'b1;
      read_slot <= read_slot + 1'b1;
    end
  end

  // bank controls; a bank that is not written is the read bank and is enabled only for a beat
  logic [1:0]        ram_ce;
  logic [1:0]        ram_we;
  logic [1:0][5:0]   ram_addr;
  logic [1:0][511:0] ram_rdata;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      ram_we[b] = write_slot[0] == b[0];
      ram_ce[b] = ram_we[b] ? beat_in.valid : line_valid[D];
      ram_addr[b] = ram_we[b] ? write_slot[6:1] : read_slot[6:1];
    end
  end

  sram_64x256 u_bank0_lo (
    .clk       (clk),
    .ce        (ram_ce[0]),
    .we        (ram_we[0]),
    .addr      (ram_addr[0]),
    .wdata     (beat_in.data[255:0]),
    .rdata     (ram_rdata[0][255:0]),
    .bist      (bist),
    .bist_fail (bist_fail[0])
  );

  sram_64x256 u_bank0_hi (
    .clk       (clk),
    .ce        (ram_ce[0]),
    .we        (ram_we[0]),
    .addr      (ram_addr[0]),
    .wdata     (beat_in.data[511:256]),
    .rdata     (ram_rdata[0][511:256]),
    .bist      (bist),
    .bist_fail (bist_fail[1])
  );

  sram_64x256 u_bank1_lo (
    .clk       (clk),
    .ce        (ram_ce[1]),
    .we        (ram_we[1]),
    .addr      (ram_addr[1]),
    .wdata     (beat_in.data[255:0]),
    .rdata     (ram_rdata[1][255:0]),
    .bist      (bist),
    .bist_fail (bist_fail[2])
  );

  sram_64x256 u_bank1_hi (
    .clk       (clk),
    .ce        (ram_ce[1]),
    .we        (ram_we[1]),
    .addr      (ram_addr[1]),
    .wdata     (beat_in.data[511:256]),
    .rdata     (ram_rdata[1][511:256]),
    .bist      (bist),
    .bist_fail (bist_fail[3])
  );

  // output register, fed by the bank read in the previous cycle
  logic         read_bank;
  logic [511:0] out_data;

  always_ff @(posedge clk) begin
    read_bank <= read_slot[0];
    out_data <= ram_rdata[read_bank];
  end

  always_comb begin
    beat_out.valid = line_valid[D+2];
    beat_out.sof = line_sof[D+2];
    beat_out.last = line_last[D+2];
    beat_out.early = 1'b0;
    beat_out.count = line_count[D+2];
    beat_out.data = out_data;
  end

endmodule
