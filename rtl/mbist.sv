// March C- memory BIST for all twelve macros in parallel. A rising edge of bist_run takes the
// table macros and clears the result. The delay-line macros are taken once no beat of a frame
// that started before then is left in them (at once on an idle pipe), and the march then walks
// its six elements over addresses 0 to 255, one operation a cycle; the 64-deep wrappers ignore
// the addresses they do not have. Each wrapper compares its read data in the cycle after the
// read, and a mismatch sets that macro's sticky fail bit. The macros stay selected until
// bist_run falls, and a fall during a run or its wait aborts it.
module mbist
  import siit_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        bist_run,
  output bist_t       bist,
  input  logic        line_free,
  output bist_t       bist_line,
  output logic        line_wait,
  input  logic [11:0] bist_fail,
  output logic        bist_done,
  output logic [11:0] bist_failed
);

  // run level from the TAP
  logic run;

  sync_2ff u_run_sync (
    .clk (clk),
    .rst (rst),
    .d   (bist_run),
    .q   (run)
  );

  logic run_seen;
  logic start;
  logic stop;

  assign start = run & ~run_seen;
  assign stop = ~run & run_seen;

  // controller clock
  // The registers below only change on an edge of run, during a run and its last compare,
  // or in reset, so the clock stops while the macros are idle and after done.
  logic selected;
  logic line_selected;
  logic waiting;
  logic done;
  logic enable;
  logic gclk;

  assign enable = rst | (run ^ run_seen) | (selected & ~done);

  clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // march position
  logic       active;
  logic       write;
  logic [2:0] element;
  logic [7:0] address;
  logic       down;
  logic       turn;
  logic       address_last;
  logic       address_done;
  logic       element_done;
  logic [7:0] next_address;

  assign down = (element == 3'd3) | (element == 3'd4);
  assign turn = (element == 3'd2) | (element == 3'd4);
  assign address_last = address == {8{~down}};
  assign address_done = (element == 3'd0) | (element == 3'd5) | write;
  assign element_done = address_last & address_done;
  assign next_address = address + (down ? 8'hFF : 8'h01);

  // sequence and result
  logic        compare;
  logic [1:0]  compare_seen;
  logic [11:0] failed;

  always_ff @(posedge gclk) begin
    if (rst) begin
      run_seen <= 1'b0;
      selected <= 1'b0;
      line_selected <= 1'b0;
      waiting <= 1'b0;
      active <= 1'b0;
      write <= 1'b0;
      element <= '0;
      address <= '0;
      compare <= 1'b0;
      compare_seen <= '0;
      done <= 1'b0;
      failed <= '0;
    end else begin
      run_seen <= run;
      compare <= active & ~write;
      compare_seen <= {compare_seen[0], compare};
      failed <= failed | bist_fail;

      // The wrappers register their compare, so a read's result lands in failed three cycles
      // after the read. Done waits until the last one has landed.
      if (selected & ~waiting & ~active & ~compare & ~(|compare_seen) & ~done)
        done <= 1'b1;

      if (start) begin
        selected <= 1'b1;
        line_selected <= line_free;
        waiting <= ~line_free;
        active <= line_free;
        write <= 1'b1;
        element <= '0;
        address <= '0;
        done <= 1'b0;
        failed <= '0;
      end else if (stop) begin
        selected <= 1'b0;
        line_selected <= 1'b0;
        waiting <= 1'b0;
        active <= 1'b0;
        compare <= 1'b0;
      end else if (waiting) begin
        if (line_free) begin
          line_selected <= 1'b1;
          waiting <= 1'b0;
          active <= 1'b1;
        end
      end else if (active) begin
        if (element_done && element == 3'd5) begin
          active <= 1'b0;
        end else if (element_done) begin
          element <= element + 3'd1;
          write <= 1'b0;
          if (!turn)
            address <= next_address;
        end else if (address_done) begin
          address <= next_address;
          write <= element == 3'd0;
        end else begin
          write <= 1'b1;
        end
      end
    end
  end

  // macro controls
  // Write data follow element[0]: elements 1 and 3 write ones, 0, 2 and 4 write zeros.
  assign bist.sel = selected;
  assign bist.ce = active;
  assign bist.we = write;
  assign bist.addr = address;
  assign bist.wbit = element[0];
  assign bist.exp = ~element[0];

  assign line_wait = waiting;
  assign bist_line.sel = line_selected;
  assign bist_line.ce = active;
  assign bist_line.we = write;
  assign bist_line.addr = address;
  assign bist_line.wbit = element[0];
  assign bist_line.exp = ~element[0];

  assign bist_done = done;
  assign bist_failed = failed;

endmodule
