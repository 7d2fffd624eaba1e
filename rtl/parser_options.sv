// Inner IPv4 option walk of a frame under an outer IPv6 header, whose options start at window
// byte 104, or 108 behind a VLAN tag. Every byte is decoded as if an option started there, and
// every group of four bytes gets a table that gives, for each byte the walk can enter the group
// at, where the walk leaves it. The walk then moves one group per step. Frames start at least
// two cycles apart, so one decoder and one chain serve each frame twice: the first half of the
// options is decoded in cycle 2 and walked in cycle 3, the second half decoded in cycle 3 and
// walked in cycle 4, and whether the walk met an unexpired source route is known in cycle 5.
module parser_options #(
  parameter int WINDOW = 144
) (
  input  logic                clk,
  input  logic                start_c3,
  input  logic [63:0][7:0]    beat_data,
  input  logic [127:104][7:0] body_c3,
  input  logic                vlan_c2,
  output logic                source_route
);

  // A header whose L4 checksum lies in the window ends at byte WINDOW - 8 or earlier, and only
  // such headers are walked, so the walk stops there.
  localparam int FIRST = 104;
  localparam int SPAN = ((WINDOW - 112) / 4 * 4 < 44) ? (WINDOW - 112) / 4 * 4 : 44;
  localparam int GROUPS = SPAN / 4;
  localparam int EARLY_GROUPS = ((GROUPS + 1) / 2 < 5) ? (GROUPS + 1) / 2 : 5;
  localparam int LATE_GROUPS = GROUPS - EARLY_GROUPS;
  localparam int UNIT_GROUPS = (EARLY_GROUPS > LATE_GROUPS) ? EARLY_GROUPS : LATE_GROUPS;
  localparam int UNIT = 4 * UNIT_GROUPS;
  localparam int SHIFT = 4 * EARLY_GROUPS;

  // An option at position j fits the header only with a length of SPAN - j or less, so the
  // walk adds the bits of the length that can hold that, and a longer length ends it.
  function automatic int width_for(input int position);
    int width;
    width = 1;
    while ((1 << width) <= SPAN - position)
      width++;
    return width;
  endfunction

  // Position 63 marks a walk that has ended. It lies past every group in either half's count.
  localparam logic [5:0] ENDED = 6'd63;

  typedef struct packed {
    logic [5:0] next;
    logic       route;
  } leave_t;

  typedef struct packed {
    logic [5:0] next;
    logic       found;
  } walk_t;

  // Decode pass: first half from beat 1 in cycle 2, second half in cycle 3. The bytes are taken
  // from the port register without the frame-end clearing, which waits for the byte count. The
  // walk reads at most two bytes past the IPv4 header, and a frame that ends before them fails
  // a length rule as malformed anyway.
  logic [UNIT+1:0][7:0] bytes;

  for (genvar u = 0; u < UNIT + 2; u++) begin : g_byte
    localparam int EARLY_AT = FIRST + u;
    localparam int LATE_AT = FIRST + SHIFT + u;
    logic [7:0] early;
    logic [7:0] late;

    if (u < 4 * EARLY_GROUPS + 2) begin : g_early
      assign early = beat_data[EARLY_AT-64];
    end else begin : g_no_early
      assign early = 8'h00;
    end

    if (LATE_AT < 128) begin : g_late_body
      assign late = body_c3[LATE_AT];
    end else if (LATE_AT < WINDOW) begin : g_late_beat
      assign late = beat_data[LATE_AT-128];
    end else begin : g_no_late
      assign late = 8'h00;
    end

    assign bytes[u] = start_c3 ? late : early;
  end

  // each byte as an option start
  logic [UNIT:0]        below_two;
  logic [UNIT-1:0]      nop;
  logic [UNIT-1:0]      two;
  logic [UNIT-1:0]      three;
  logic [UNIT-1:0]      ends;
  logic [UNIT-1:0]      unexpired;
  logic [UNIT-1:0][5:0] target;

  for (genvar u = 0; u <= UNIT; u++) begin : g_below_two
    assign below_two[u] = bytes[u][7:1] == 7'd0;
  end

  for (genvar u = 0; u < UNIT; u++) begin : g_start
    localparam int WIDTH = width_for(u);
    logic [7:0] kind;
    logic [7:0] length;
    logic [7:0] pointer;
    logic [6:0] sum;
    logic       source;

    assign kind = bytes[u];
    assign length = bytes[u+1];
    assign pointer = bytes[u+2];

    assign nop[u] = below_two[u] & kind[0];
    assign two[u] = ~below_two[u] & (length == 8'd2);
    assign three[u] = ~below_two[u] & (length == 8'd3);

    assign sum = 7'(u) + 7'(length[WIDTH-1:0]);
    assign target[u] = sum[5:0];
    assign ends[u] = ~nop[u] & (below_two[u] | below_two[u+1] | (length[7:WIDTH] != '0) | sum[6]);

    // loose (131) or strict (137) source route, pointer not past the length
    assign source = kind[7] & (kind[6:4] == 3'b000) & kind[0] &
                    ((kind[3:1] == 3'b001) | (kind[3:1] == 3'b100));
    assign unexpired[u] = source & (pointer <= length);
  end

  // Group tables. Each entry gives where the walk leaves the group and whether it met an
  // unexpired source route on the way.
  leave_t [UNIT-1:0]             own;
  leave_t [UNIT_GROUPS-1:0][3:0] leave;

  for (genvar u = 0; u < UNIT; u++) begin : g_own
    assign own[u] = {ends[u] ? ENDED : target[u], unexpired[u]};
  end

  for (genvar g = 0; g < UNIT_GROUPS; g++) begin : g_group
    localparam int J = 4 * g;
    leave_t after_two0;
    leave_t after_three0;
    leave_t after_two1;

    assign after_two0 = {leave[g][2].next, own[J].route | leave[g][2].route};
    assign after_three0 = {leave[g][3].next, own[J].route | leave[g][3].route};
    assign after_two1 = {leave[g][3].next, own[J+1].route | leave[g][3].route};

    assign leave[g][3] = nop[J+3] ? {6'(J + 4), 1'b0} : own[J+3];
    assign leave[g][2] = nop[J+2] ? leave[g][3] : own[J+2];
    assign leave[g][1] = nop[J+1] ? leave[g][2] : two[J+1] ? after_two1 : own[J+1];
    assign leave[g][0] = nop[J] ? leave[g][1] : two[J] ? after_two0 :
                         three[J] ? after_three0 : own[J];
  end

  // header end as a count of groups from byte 104, from the IHL in beat 1
  logic [3:0]             ihl_c2;
  logic [3:0]             groups_c2;
  logic [UNIT_GROUPS-1:0] header_c2;

  assign ihl_c2 = vlan_c2 ? beat_data[24][3:0] : beat_data[20][3:0];
  assign groups_c2 = ihl_c2 + {3'd0, vlan_c2} - 4'd5;

  for (genvar g = 0; g < UNIT_GROUPS; g++) begin : g_header
    if (g < EARLY_GROUPS) begin : g_early
      assign header_c2[g] = 4'(g) < groups_c2;
    end else begin : g_late_only
      assign header_c2[g] = 1'b0;
    end
  end

  // Tables of the first half in cycle 3, of the second half in cycle 4. A frame that starts one
  // cycle after another loses its first half to the other's second half, and its own class
  // (interface) is below malformed.
  leave_t [UNIT_GROUPS-1:0][3:0] leave_held;
  logic [3:0]                    groups_c3;

  always_ff @(posedge clk) begin
    leave_held <= leave;
    groups_c3 <= groups_c2;
  end

  // Walk pass: first half in cycle 3, second half in cycle 4. The state a pass starts from is
  // registered at the end of the cycle before, so the chain starts from flops: the first pass
  // starts at the first option, the second where the first pass left, counted from the second
  // half.
  walk_t                  carried;
  logic [UNIT_GROUPS-1:0] carried_header;
  logic [UNIT_GROUPS-1:0] late_header_c3;

  for (genvar g = 0; g < UNIT_GROUPS; g++) begin : g_late_header
    if (g < LATE_GROUPS) begin : g_late
      assign late_header_c3[g] = 4'(g + EARLY_GROUPS) < groups_c3;
    end else begin : g_early_only
      assign late_header_c3[g] = 1'b0;
    end
  end

  for (genvar g = 0; g < UNIT_GROUPS; g++) begin : g_step
    walk_t  entering;
    walk_t  leaving;
    logic   hit;
    leave_t leave_at;

    if (g == 0) begin : g_first
      assign entering = carried;
    end else begin : g_later
      assign entering = g_step[g-1].leaving;
    end

    assign hit = carried_header[g] & (entering.next[5:2] == 4'(g));
    assign leave_at = leave_held[g][entering.next[1:0]];
    assign leaving = hit ? {leave_at.next, entering.found | leave_at.route} : entering;
  end

  walk_t left;

  assign left = g_step[UNIT_GROUPS-1].leaving;

  always_ff @(posedge clk) begin
    if (start_c3) begin
      carried <= {left.next - 6'(SHIFT), left.found};
      carried_header <= late_header_c3;
    end else begin
      carried <= {vlan_c2 ? 6'd4 : 6'd0, 1'b0};
      carried_header <= header_c2;
    end
    source_route <= left.found;
  end

endmodule
