// Header parser. It captures the first HDR_WINDOW_BYTES bytes of each frame from beats 0 to 2
// of the ingress port register, reads the outer, UDP, VXLAN and inner headers at their variable
// offsets and runs every frame check, giving the VNI in cycle 3 and the parsed header with its
// lowest drop class in cycle 6. Every register stage holds exactly one frame, so frames that
// start one cycle apart keep their own results. Bytes past the frame end are cleared as each
// beat is captured, using the port register's valid, last and count; this gives the same end
// as the checked beat one cycle later, whose early flag is the only part read here.
module parser
  import siit_pkg::*;
#(
  parameter int HDR_WINDOW_BYTES = 144
) (
  input  logic        clk,
  input  logic        rst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  beat_t       beat_raw,
  input  beat_t       beat,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0] mtu,
  output logic        vni_valid,
  output logic [23:0] vni,
  output parsed_t     parsed
);

  localparam int WINDOW = HDR_WINDOW_BYTES;
  localparam int LAST = 207;

  function automatic logic [3:0] lowest(input logic [12:2] drops);
    logic [3:0] code;
    code = DROP_NONE;
    for (int c = 12; c >= 2; c--)
      if (drops[c])
        code = 4'(c);
    return code;
  endfunction

  // cycle 1: beat 0

  logic [63:12][7:0] head;
  logic        vlan;
  logic [16:0] plain_at;
  logic [16:0] vlan_at;

  for (genvar k = 12; k < 64; k++) begin : g_head
    assign head[k] = (beat_raw.count > 7'(k)) ? beat_raw.data[8*k +: 8] : 8'h00;
  end

  // UDP offset U = 14 + 4k, as a one-hot k
  assign vlan = {head[12], head[13]} == 16'h8100;
  assign plain_at = ({head[12], head[13]} == 16'h86DD) ? 17'(1 << 10) : 17'(1 << head[14][3:0]);
  assign vlan_at = ({head[16], head[17]} == 16'h86DD) ? 17'(1 << 11) : 17'(2 << head[18][3:0]);

  logic        start_c2;
  logic        last0_c2;
  logic [6:0]  count0_c2;
  logic        vlan_c2;
  logic [16:0] udp_at_c2;
  logic [63:12][7:0] head_c2;

  always_ff @(posedge clk) begin
    if (rst)
      start_c2 <= 1'b0;
    else
      start_c2 <= beat_raw.valid & beat_raw.sof;
    last0_c2 <= beat_raw.last;
    count0_c2 <= beat_raw.count;
    vlan_c2 <= vlan;
    udp_at_c2 <= vlan ? vlan_at : plain_at;
    head_c2 <= head;
  end

  // cycle 2: outer IP header, beat 1

  logic [15:0] ethertype;
  // the TOS and TTL bytes are not checked
  /* verilator lint_off UNUSEDSIGNAL */
  logic [9:0][7:0] outer;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        outer_v4;
  logic        outer_v6;
  logic [15:0] outer_length;
  logic [15:0] outer_payload;
  logic [15:0] outer_size;
  logic [6:0]  outer_base;
  logic [5:0]  outer_header;
  logic        outer_not_vxlan;
  logic        outer_malformed;
  logic        outer_fragment;

  assign ethertype = vlan_c2 ? {head_c2[16], head_c2[17]} : {head_c2[12], head_c2[13]};

  always_comb begin
    for (int i = 0; i < 10; i++)
      outer[i] = vlan_c2 ? head_c2[18+i] : head_c2[14+i];
  end

  assign outer_v4 = ethertype == 16'h0800;
  assign outer_v6 = ethertype == 16'h86DD;
  assign outer_length = {outer[2], outer[3]};
  assign outer_payload = {outer[4], outer[5]};
  assign outer_size = outer_v4 ? outer_length : outer_payload;
  assign outer_base = (vlan_c2 ? 7'd18 : 7'd14) + (outer_v4 ? 7'd0 : 7'd40);
  assign outer_header = outer_v4 ? {outer[0][3:0], 2'b00} : 6'd0;

  assign outer_not_vxlan = ~(outer_v4 | outer_v6) | (outer_v4 & (outer[9] != 8'd17)) |
                           (outer_v6 & (outer[6] != 8'd17));
  assign outer_malformed = (outer_v4 & ((outer[0][7:4] != 4'd4) | (outer[0][3:0] < 4'd5))) |
                           (outer_v6 & (outer[0][7:4] != 4'd6));
  assign outer_fragment = outer_v4 & (outer[6][5] | ({outer[6][4:0], outer[7]} != 13'd0));

  // beat 1, cleared past the frame end
  logic       in1;
  logic [127:12][7:0] front;

  assign in1 = start_c2 & ~last0_c2 & beat_raw.valid;

  assign front[63:12] = head_c2;

  for (genvar k = 64; k < 128; k++) begin : g_front
    assign front[k] = (in1 && (beat_raw.count > 7'(k - 64))) ? beat_raw.data[8*(k-64) +: 8] :
                                                               8'h00;
  end

  // Headers from U on. Below k = 5 the outer IPv4 header is malformed, so only the fields of
  // the not_vxlan checks (destination port, VXLAN flags) are read at those offsets.
  logic [49:0][7:0] tunnel;

  for (genvar j = 0; j < 50; j++) begin : g_tunnel
    localparam int LOWEST = ((j == 2) || (j == 3) || (j == 8)) ? 0 : 5;
    logic [7:0] value;

    always_comb begin
      value = 8'h00;
      for (int k = LOWEST; k < 17; k++)
        value = value | (udp_at_c2[k] ? front[14 + 4*k + j] : 8'h00);
    end

    assign tunnel[j] = value;
  end

  // offsets of the UDP, inner IP and extension headers
  logic [7:0] udp_offset;
  logic [7:0] inner_offset;
  logic [7:0] extension_offset;

  always_comb begin
    udp_offset = '0;
    inner_offset = '0;
    extension_offset = '0;
    for (int k = 0; k < 17; k++)
      if (udp_at_c2[k]) begin
        udp_offset = udp_offset | 8'(14 + 4*k);
        inner_offset = inner_offset | 8'(44 + 4*k);
        extension_offset = extension_offset | 8'(84 + 4*k);
      end
  end

  logic        start_c3;
  logic [12:2] drops_c3;
  logic        in1_c3;
  logic        last1_c3;
  logic [6:0]  count0_c3;
  logic [6:0]  count1_c3;
  logic        outer_v6_c3;
  logic [15:0] outer_size_c3;
  logic [6:0]  outer_base_c3;
  logic [5:0]  outer_header_c3;
  logic [16:0] udp_at_c3;
  logic [7:0]  udp_offset_c3;
  logic [7:0]  inner_offset_c3;
  logic [7:0]  extension_offset_c3;
  // checksums and reserved bytes are carried but never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [49:0][7:0] tunnel_c3;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [127:72][7:0] body_c3;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_c3 <= 1'b0;
      vni_valid <= 1'b0;
    end else begin
      start_c3 <= start_c2;
      vni_valid <= start_c2;
    end
    vni <= {tunnel[12], tunnel[13], tunnel[14]};
    drops_c3 <= '0;
    drops_c3[DROP_INTERFACE] <= beat.early;
    drops_c3[DROP_NOT_VXLAN] <= outer_not_vxlan;
    drops_c3[DROP_MALFORMED] <= outer_malformed;
    drops_c3[DROP_FRAGMENT] <= outer_fragment;
    in1_c3 <= in1;
    last1_c3 <= beat_raw.last;
    count0_c3 <= count0_c2;
    count1_c3 <= beat_raw.count;
    outer_v6_c3 <= outer_v6;
    outer_size_c3 <= outer_size;
    outer_base_c3 <= outer_base;
    outer_header_c3 <= outer_header;
    udp_at_c3 <= udp_at_c2;
    udp_offset_c3 <= udp_offset;
    inner_offset_c3 <= inner_offset;
    extension_offset_c3 <= extension_offset;
    tunnel_c3 <= tunnel;
    body_c3 <= front[127:72];
  end

  // cycle 3: UDP, VXLAN and inner headers, beat 2

  logic       in2;
  logic [LAST:72][7:0] window;

  assign in2 = in1_c3 & ~last1_c3 & beat_raw.valid;

  assign window[127:72] = body_c3;

  for (genvar k = 128; k <= LAST; k++) begin : g_window
    if (k < WINDOW) begin : g_inside
      assign window[k] = (in2 && (beat_raw.count > 7'(k - 128))) ? beat_raw.data[8*(k-128) +: 8] :
                                                                   8'h00;
    end else begin : g_outside
      assign window[k] = 8'h00;
    end
  end

  // expected frame length
  logic [16:0] exp_len;

  assign exp_len = {1'b0, outer_size_c3} + {10'd0, outer_base_c3};

  // UDP and VXLAN
  logic [15:0] udp_length;
  logic        udp_not_vxlan;

  assign udp_length = {tunnel_c3[4], tunnel_c3[5]};
  assign udp_not_vxlan = ({tunnel_c3[2], tunnel_c3[3]} != 16'd4789) | ~tunnel_c3[8][3];

  // inner IP header at I = U + 30
  logic        inner_v4;
  logic        inner_v6;
  logic        inner_ip;
  logic [3:0]  ihl;
  logic [15:0] total_length;
  logic [15:0] payload_length;
  logic [7:0]  protocol;
  logic [7:0]  hop;
  logic        inner_malformed;
  logic        inner_fragment;

  assign inner_v4 = {tunnel_c3[28], tunnel_c3[29]} == 16'h0800;
  assign inner_v6 = {tunnel_c3[28], tunnel_c3[29]} == 16'h86DD;
  assign inner_ip = inner_v4 | inner_v6;
  assign ihl = tunnel_c3[30][3:0];
  assign total_length = {tunnel_c3[32], tunnel_c3[33]};
  assign payload_length = {tunnel_c3[34], tunnel_c3[35]};
  assign protocol = tunnel_c3[39];
  assign hop = inner_v6 ? tunnel_c3[37] : tunnel_c3[38];

  assign inner_malformed = (inner_v4 & ((tunnel_c3[30][7:4] != 4'd4) | (ihl < 4'd5))) |
                           (inner_v6 & (tunnel_c3[30][7:4] != 4'd6));
  assign inner_fragment = inner_v4 &
                          (tunnel_c3[36][5] | ({tunnel_c3[36][4:0], tunnel_c3[37]} != 13'd0));

  // length rules
  logic [17:0] spare4;
  logic [17:0] spare6;
  logic        udp_short;
  logic        padded;
  logic [8:0]  udp_low;
  logic [8:0]  end4_low;
  logic [8:0]  end6_low;
  logic [8:0]  udp_end;
  logic [8:0]  packet_end;

  // UDP length less the inner IP packet length, 30 bytes when there is no padding
  assign spare4 = {2'b00, udp_length} - {2'b00, total_length};
  assign spare6 = {2'b00, udp_length} - {2'b00, payload_length};
  assign udp_short = inner_v6 ? ($signed(spare6) < 18'sd70) : ($signed(spare4) < 18'sd30);
  assign padded = inner_v6 ? ($signed(spare6) > 18'sd70) : ($signed(spare4) > 18'sd30);

  // ends of the UDP datagram and of the inner IP packet, bit 8 set for any offset above 255
  assign udp_low = {1'b0, udp_offset_c3} + {1'b0, udp_length[7:0]};
  assign end4_low = {1'b0, inner_offset_c3} + {1'b0, total_length[7:0]};
  assign end6_low = {1'b0, extension_offset_c3} + {1'b0, payload_length[7:0]};
  assign udp_end = {udp_low[8] | (udp_length[15:8] != 8'd0), udp_low[7:0]};
  assign packet_end = inner_v6 ? {end6_low[8] | (payload_length[15:8] != 8'd0), end6_low[7:0]} :
                                 {end4_low[8] | (total_length[15:8] != 8'd0), end4_low[7:0]};

  // Translated lengths. An inner IPv4 packet gets a 40-byte IPv6 header and an outer IPv4
  // header, so the new outer total length, UDP length - 4*IHL + 60, is the largest of them. It
  // passes 65,535 exactly when the UDP length is at least 0xFFC0 + 4*(IHL + 1).
  logic oversize;

  assign oversize = inner_v4 & (&udp_length[15:6]) & (udp_length[5:2] > ihl);

  // inner IPv4 L4 header at L = 44 + 4b
  logic [31:0] l4_at;
  logic [7:0]  l4_offset4;
  logic [16:0] l4_length4;
  logic        tcp4;
  logic        udp4;

  assign l4_at = 32'(udp_at_c3) << ihl;
  assign l4_offset4 = inner_offset_c3 + {2'b00, ihl, 2'b00};
  assign l4_length4 = {1'b0, total_length} - {11'd0, ihl, 2'b00};
  assign tcp4 = protocol == 8'd6;
  assign udp4 = protocol == 8'd17;

  // inner addresses
  logic [127:0] source6;
  logic [127:0] destination6;

  for (genvar i = 0; i < 16; i++) begin : g_address
    logic [7:0] source_byte;
    logic [7:0] destination_byte;

    always_comb begin
      source_byte = 8'h00;
      destination_byte = 8'h00;
      for (int k = 5; k < 17; k++) begin
        source_byte = source_byte | (udp_at_c3[k] ? window[52 + 4*k + i] : 8'h00);
        destination_byte = destination_byte | (udp_at_c3[k] ? window[68 + 4*k + i] : 8'h00);
      end
    end

    assign source6[8*(15-i) +: 8] = source_byte;
    assign destination6[8*(15-i) +: 8] = destination_byte;
  end

  // fields that are final here
  parsed_t fields;

  always_comb begin
    fields = '0;
    fields.outer_v6 = outer_v6_c3;
    fields.inner_v6 = inner_v6;
    fields.vni = {tunnel_c3[12], tunnel_c3[13], tunnel_c3[14]};
    fields.sport = {tunnel_c3[0], tunnel_c3[1]};
    fields.ulen = udp_length;
    fields.tos = inner_v6 ? {tunnel_c3[30][3:0], tunnel_c3[31][7:4]} : tunnel_c3[31];
    fields.ttl = hop;
    fields.src = inner_v6 ? source6 :
                            {96'd0, tunnel_c3[42], tunnel_c3[43], tunnel_c3[44], tunnel_c3[45]};
    fields.dst = inner_v6 ? destination6 :
                            {96'd0, tunnel_c3[46], tunnel_c3[47], tunnel_c3[48], tunnel_c3[49]};
    fields.inner_mac = {tunnel_c3[16], tunnel_c3[17], tunnel_c3[18], tunnel_c3[19], tunnel_c3[20],
                        tunnel_c3[21], tunnel_c3[22], tunnel_c3[23], tunnel_c3[24], tunnel_c3[25],
                        tunnel_c3[26], tunnel_c3[27]};
    fields.exp_len = exp_len;
  end

  // extension header walk
  logic [8*(WINDOW-104)-1:0] tail;
  logic [8*(WINDOW-104)-1:0] tail_c4;
  logic                      walk_fragment;
  logic                      walk_malformed;
  logic                      walk_deep;
  logic                      walk_tcp;
  logic                      walk_udp;
  logic                      walk_zero;
  logic [15:0]               walk_checksum;
  logic [7:0]                walk_l4_offset;
  logic [7:0]                walk_header_length;
  logic [15:0]               walk_l4_length;

  assign tail = window[WINDOW-1:104];

  parser_walk #(
    .WINDOW (WINDOW)
  ) u_walk (
    .clk               (clk),
    .tail_c3           (tail),
    .tail_c4           (tail_c4),
    .udp_at_c3         (udp_at_c3),
    .next_header_c3    (tunnel_c3[36]),
    .payload_length_c3 (payload_length),
    .fragment          (walk_fragment),
    .malformed         (walk_malformed),
    .too_deep          (walk_deep),
    .tcp               (walk_tcp),
    .udp               (walk_udp),
    .zero_checksum     (walk_zero),
    .checksum          (walk_checksum),
    .l4_offset         (walk_l4_offset),
    .header_length     (walk_header_length),
    .l4_length         (walk_l4_length)
  );

  logic        start_c4;
  logic [12:2] drops_c4;
  parsed_t     fields_c4;
  logic        in1_c4;
  logic        in2_c4;
  logic        last2_c4;
  logic [6:0]  count0_c4;
  logic [6:0]  count1_c4;
  logic [6:0]  count2_c4;
  logic [16:0] exp_len_c4;
  logic        padded_c4;
  logic [8:0]  udp_end_c4;
  logic [15:0] outer_size_c4;
  logic [5:0]  outer_header_c4;
  logic [31:0] l4_at_c4;
  logic [7:0]  l4_offset4_c4;
  logic [7:0]  header_length4_c4;
  logic [16:0] l4_length4_c4;
  logic        tcp4_c4;
  logic        udp4_c4;
  logic        inner_v4_c4;
  logic        dont_fragment_c4;
  logic [LAST:90][7:0] window_c4;

  always_ff @(posedge clk) begin
    if (rst)
      start_c4 <= 1'b0;
    else
      start_c4 <= start_c3;
    drops_c4 <= drops_c3;
    drops_c4[DROP_NOT_VXLAN] <= drops_c3[DROP_NOT_VXLAN] | udp_not_vxlan;
    drops_c4[DROP_MALFORMED] <= drops_c3[DROP_MALFORMED] | inner_malformed |
                                (inner_ip & udp_short);
    drops_c4[DROP_FRAGMENT] <= drops_c3[DROP_FRAGMENT] | inner_fragment;
    drops_c4[DROP_OTHER_PROTOCOL] <= ~inner_ip | (inner_v4 & ~tcp4 & ~udp4);
    drops_c4[DROP_TTL] <= inner_ip & (hop <= 8'd1);
    drops_c4[DROP_FAMILY] <= inner_ip & (inner_v6 == outer_v6_c3);
    drops_c4[DROP_MTU] <= oversize;
    fields_c4 <= fields;
    in1_c4 <= in1_c3;
    in2_c4 <= in2;
    last2_c4 <= beat_raw.last;
    count0_c4 <= count0_c3;
    count1_c4 <= count1_c3;
    count2_c4 <= beat_raw.count;
    exp_len_c4 <= exp_len;
    padded_c4 <= inner_ip & padded;
    udp_end_c4 <= udp_end;
    outer_size_c4 <= outer_size_c3;
    outer_header_c4 <= outer_header_c3;
    l4_at_c4 <= l4_at;
    l4_offset4_c4 <= l4_offset4;
    header_length4_c4 <= {2'b00, ihl, 2'b00};
    l4_length4_c4 <= l4_length4;
    tcp4_c4 <= tcp4;
    udp4_c4 <= udp4;
    inner_v4_c4 <= inner_v4;
    dont_fragment_c4 <= tunnel_c3[36][6];
    window_c4 <= window[LAST:90];
  end

  // Inner IPv4 option walk. It reads the options at the offsets of an outer IPv6 header, the
  // only outer family an inner IPv4 packet is translated under, and only a header whose L4
  // checksum lies in the window is walked (any other is too_deep).
  logic source_route;

  parser_options #(
    .WINDOW (WINDOW)
  ) u_options (
    .clk          (clk),
    .start_c3     (start_c3),
    .beat_data    (beat_raw.data),
    .body_c3      (body_c3[127:104]),
    .vlan_c2      (vlan_c2),
    .source_route (source_route)
  );

  // cycle 4: inner IPv4 L4 checks, frame length, padding sum

  assign tail_c4 = window_c4[WINDOW-1:104];

  // checksum at L + 6 (UDP) or L + 16 (TCP); b >= 10 whenever both IHLs are valid
  logic [15:0] checksum4;

  always_comb begin
    checksum4 = '0;
    for (int b = 10; b < 32; b++)
      if (l4_at_c4[b])
        checksum4 = checksum4 | (tcp4_c4 ? {window_c4[60 + 4*b], window_c4[61 + 4*b]} :
                                           {window_c4[50 + 4*b], window_c4[51 + 4*b]});
  end

  logic l4_short4;
  logic deep4;
  logic mtu4;

  assign l4_short4 = $signed(l4_length4_c4) < (tcp4_c4 ? 17'sd20 : 17'sd8);
  assign deep4 = {1'b0, l4_offset4_c4} + (tcp4_c4 ? 9'd18 : 9'd8) > 9'(WINDOW);
  assign mtu4 = ~dont_fragment_c4 &
                ($signed({l4_length4_c4[16], l4_length4_c4}) + 18'sd40 > $signed({2'b00, mtu}));

  // frame length, known here for frames of up to three beats
  logic       in3;
  logic [7:0] frame_length;
  logic       length_bad;

  assign in3 = in2_c4 & ~last2_c4 & beat_raw.valid;

  always_comb begin
    if (!in1_c4)
      frame_length = {1'b0, count0_c4};
    else if (!in2_c4)
      frame_length = 8'd64 + {1'b0, count1_c4};
    else
      frame_length = 8'd128 + {1'b0, count2_c4};
  end

  assign length_bad = ~in3 & ({9'd0, frame_length} != exp_len_c4);

  // outer IPv4 total length or IPv6 payload length against the UDP length
  logic outer_length_bad;

  assign outer_length_bad = {1'b0, outer_size_c4} !=
                            {1'b0, fields_c4.ulen} + {11'd0, outer_header_c4};

  logic [8*(WINDOW-112)-1:0] pad_window;
  logic [15:0]              pad_sum;

  assign pad_window = window_c4[WINDOW-1:112];

  parser_pad_sum #(
    .WINDOW (WINDOW)
  ) u_pad_sum (
    .clk       (clk),
    .first_c3  (packet_end),
    .stop_c3   (udp_end),
    .window_c4 (pad_window),
    .sum       (pad_sum)
  );

  logic        start_c5;
  logic [12:2] drops_c5;
  logic        options_c5;
  parsed_t     fields_c5;
  logic        long_frame_c5;
  logic [15:0] checksum4_c5;
  logic [7:0]  l4_offset4_c5;
  logic [7:0]  header_length4_c5;
  logic [15:0] l4_length4_c5;
  logic        tcp4_c5;

  always_ff @(posedge clk) begin
    if (rst)
      start_c5 <= 1'b0;
    else
      start_c5 <= start_c4;
    drops_c5 <= drops_c4;
    drops_c5[DROP_MALFORMED] <= drops_c4[DROP_MALFORMED] | length_bad | outer_length_bad |
                                (inner_v4_c4 & l4_short4);
    drops_c5[DROP_TOO_DEEP] <= drops_c4[DROP_TOO_DEEP] | (padded_c4 & (udp_end_c4 > 9'(WINDOW))) |
                               (inner_v4_c4 & deep4);
    drops_c5[DROP_UDP_ZERO] <= inner_v4_c4 & udp4_c4 & (checksum4 == 16'h0000);
    drops_c5[DROP_MTU] <= drops_c4[DROP_MTU] | (inner_v4_c4 & mtu4);
    options_c5 <= inner_v4_c4 & fields_c4.outer_v6 & ~deep4;
    fields_c5 <= fields_c4;
    long_frame_c5 <= in3;
    checksum4_c5 <= checksum4;
    l4_offset4_c5 <= l4_offset4_c4;
    header_length4_c5 <= header_length4_c4;
    l4_length4_c5 <= l4_length4_c4[15:0];
    tcp4_c5 <= tcp4_c4;
  end

  // cycle 5: walk results, drop class

  logic        inner_v6_c5;
  logic [12:2] drops;

  assign inner_v6_c5 = fields_c5.inner_v6;

  always_comb begin
    drops = drops_c5;
    drops[DROP_MALFORMED] = drops_c5[DROP_MALFORMED] | (inner_v6_c5 & walk_malformed) |
                            (options_c5 & source_route);
    drops[DROP_FRAGMENT] = drops_c5[DROP_FRAGMENT] | (inner_v6_c5 & walk_fragment);
    drops[DROP_TOO_DEEP] = drops_c5[DROP_TOO_DEEP] | (inner_v6_c5 & walk_deep);
    drops[DROP_OTHER_PROTOCOL] = drops_c5[DROP_OTHER_PROTOCOL] |
                                 (inner_v6_c5 & ~walk_tcp & ~walk_udp);
    drops[DROP_UDP_ZERO] = drops_c5[DROP_UDP_ZERO] | (inner_v6_c5 & walk_udp & walk_zero);
  end

  always_ff @(posedge clk) begin
    parsed <= fields_c5;
    if (rst)
      parsed.valid <= 1'b0;
    else
      parsed.valid <= start_c5;
    parsed.drop <= lowest(drops);
    parsed.hin <= inner_v6_c5 ? walk_header_length : header_length4_c5;
    parsed.l4_off <= inner_v6_c5 ? walk_l4_offset : l4_offset4_c5;
    parsed.l4_tcp <= inner_v6_c5 ? walk_tcp : tcp4_c5;
    parsed.l4_csum <= inner_v6_c5 ? walk_checksum : checksum4_c5;
    parsed.l4_len <= inner_v6_c5 ? walk_l4_length : l4_length4_c5;
    parsed.pad_sum <= pad_sum;
    parsed.long_frame <= long_frame_c5;
  end

endmodule
