// Byte realigner. An egress frame is the rebuilt 104-byte header followed by the ingress
// frame from byte shift + 104 on, so egress beat j is cut from ingress beats j to j+2. We
// hold those three beats in a window and shift it by the frame's shift in a log shifter,
// the 64-, 32- and 16-byte steps in the first stage and the 8-, 4- and 2-byte steps with
// the L4 checksum patch in the second. Ingress bytes 0 to 103 are never sent, so the
// header is written into the window in their place and those lanes are left unshifted.
module realigner
  import siit_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  hdr_t         hdr,
  input  beat_t        beat,
  output logic         out_valid,
  output logic         out_last,
  output logic [63:0]  out_keep,
  output logic [511:0] out_data,
  output logic         late_length
);

  // header lanes of egress beat 1, and its L4 checksum lanes
  localparam int HEAD_LANES = NEW_HDR_BYTES - BEAT_BYTES;
  localparam int UDP_CSUM_LANE = NEW_HDR_BYTES + 6 - BEAT_BYTES;
  localparam int TCP_CSUM_LANE = NEW_HDR_BYTES + 16 - BEAT_BYTES;

  // window: beat_a is beat j of the frame, beat_b is beat j+1, beat is beat j+2
  beat_t beat_a;
  beat_t beat_b;
  logic  start_a;
  logic  start_b;
  logic  second;
  logic  second_next;

  assign start_a = beat_a.valid & beat_a.sof;
  assign start_b = beat_b.valid & beat_b.sof;
  assign second_next = start_a & ~beat_a.last;

  // The header arrives while beat 0 sits in beat_b, so it replaces beat 0 on its way to
  // beat_a and the first 40 bytes of beat 1 on their way to beat_b.
  always_ff @(posedge clk) begin
    beat_a <= beat_b;
    beat_b <= beat;
    if (start_b) begin
      beat_a.data <= hdr.hdr[511:0];
      beat_b.data[8*HEAD_LANES-1:0] <= hdr.hdr[831:8*BEAT_BYTES];
    end
    second <= second_next;
    if (rst) begin
      beat_a.valid <= 1'b0;
      beat_b.valid <= 1'b0;
    end
  end

  // frame context, loaded with the header
  logic        frame_forward;
  logic [6:0]  frame_shift;
  logic        frame_tcp;
  logic [15:0] frame_csum;
  logic [16:0] frame_exp_len;
  logic        frame_long;

  always_ff @(posedge clk) begin
    if (start_b) begin
      frame_forward <= hdr.valid & ~hdr.drop;
      frame_shift <= hdr.shift;
      frame_tcp <= hdr.l4_tcp;
      frame_csum <= hdr.l4_csum;
      frame_exp_len <= hdr.exp_len;
      frame_long <= hdr.long_frame;
    end
  end

  // beat index of beat_a; it stops at its maximum, so a huge frame never matches exp_len
  logic [10:0] index;

  always_ff @(posedge clk) begin
    if (start_b)
      index <= '0;
    else if (index != '1)
      index <= index + 1'b1;
  end

  // Shift steps, forced to zero on header lanes. The first-stage selects fan out to about
  // 700 muxes each, so they are registered one cycle ahead: the shift changes only with
  // start_b, and then beat 0 comes next, which is all header.
  logic [2:0] first_high;
  logic [2:0] first_low;
  logic [2:0] second_high;
  logic [2:0] second_low;

  always_ff @(posedge clk) begin
    first_high <= start_b ? 3'b000 : frame_shift[6:4];
    first_low <= (start_b | second_next) ? 3'b000 : frame_shift[6:4];
  end

  assign second_high = start_a ? 3'b000 : frame_shift[3:1];
  assign second_low = (start_a | second) ? 3'b000 : frame_shift[3:1];

  // 64-, 32- and 16-byte steps
  logic [191:0][7:0] window;
  logic [125:0][7:0] step64;
  logic [93:0][7:0]  step32;
  logic [77:0][7:0]  step16;

  assign window = {beat.data, beat_b.data, beat_a.data};

  always_comb begin
    for (int m = 0; m < 126; m++)
      step64[m] = ((m < HEAD_LANES) ? first_low[2] : first_high[2]) ? window[m + 64] : window[m];
    for (int m = 0; m < 94; m++)
      step32[m] = ((m < HEAD_LANES) ? first_low[1] : first_high[1]) ? step64[m + 32] : step64[m];
    for (int m = 0; m < 78; m++)
      step16[m] = ((m < HEAD_LANES) ? first_low[0] : first_high[0]) ? step32[m + 16] : step32[m];
  end

  // frame bytes from the start of beat_a, saturated when the frame runs past the window
  logic [7:0] rest;

  always_comb begin
    if (beat_a.last)
      rest = {1'b0, beat_a.count};
    else if (beat_b.last)
      rest = 8'd64 + beat_b.count;
    else if (beat.last)
      rest = 8'd128 + beat.count;
    else
      rest = 8'hff;
  end

  // egress beat j exists, is the last one, and its byte count
  logic       beat_due;
  logic       beat_final;
  logic [6:0] final_count;

  assign beat_due = rest > {1'b0, frame_shift};
  assign beat_final = rest <= {1'b0, frame_shift} + 8'd64;
  assign final_count = rest[6:0] - frame_shift;

  // late length check on the last ingress beat
  logic [16:0] frame_bytes;
  logic        late;

  assign frame_bytes = {index, 6'd0} + 17'(beat_a.count);
  assign late = beat_a.valid & beat_a.last & frame_forward & frame_long & (frame_bytes != frame_exp_len);

  // first stage register
  logic [77:0][7:0] mid_data;
  logic             mid_valid;
  logic             mid_last;
  logic [6:0]       mid_count;
  logic [2:0]       mid_high;
  logic [2:0]       mid_low;
  logic             mid_udp;
  logic             mid_tcp;
  logic [15:0]      mid_csum;

  always_ff @(posedge clk) begin
    mid_data <= step16;
    mid_last <= beat_a.valid & frame_forward & beat_due & beat_final;
    mid_count <= final_count;
    mid_high <= second_high;
    mid_low <= second_low;
    mid_udp <= second & ~frame_tcp;
    mid_tcp <= second & frame_tcp;
    mid_csum <= frame_csum;
    if (rst) begin
      mid_valid <= 1'b0;
      late_length <= 1'b0;
    end else begin
      mid_valid <= beat_a.valid & frame_forward & beat_due;
      late_length <= late;
    end
  end

  // 8-, 4- and 2-byte steps
  logic [69:0][7:0] step8;
  logic [65:0][7:0] step4;
  logic [63:0][7:0] step2;

  always_comb begin
    for (int m = 0; m < 70; m++)
      step8[m] = ((m < HEAD_LANES) ? mid_low[2] : mid_high[2]) ? mid_data[m + 8] : mid_data[m];
    for (int m = 0; m < 66; m++)
      step4[m] = ((m < HEAD_LANES) ? mid_low[1] : mid_high[1]) ? step8[m + 4] : step8[m];
    for (int m = 0; m < 64; m++)
      step2[m] = ((m < HEAD_LANES) ? mid_low[0] : mid_high[0]) ? step4[m + 2] : step4[m];
  end

  // L4 checksum patch on egress beat 1
  logic [63:0][7:0] merged;

  always_comb begin
    merged = step2;
    if (mid_udp) begin
      merged[UDP_CSUM_LANE] = mid_csum[15:8];
      merged[UDP_CSUM_LANE + 1] = mid_csum[7:0];
    end
    if (mid_tcp) begin
      merged[TCP_CSUM_LANE] = mid_csum[15:8];
      merged[TCP_CSUM_LANE + 1] = mid_csum[7:0];
    end
  end

  // byte enables of the last beat
  logic [63:0] keep;

  always_comb begin
    for (int k = 0; k < 64; k++)
      keep[k] = ~mid_last | (7'(k) < mid_count);
  end

  // output register
  always_ff @(posedge clk) begin
    out_data <= merged;
    out_keep <= keep;
    out_last <= mid_last;
    if (rst)
      out_valid <= 1'b0;
    else
      out_valid <= mid_valid;
  end

endmodule
