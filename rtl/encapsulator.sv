// Writes the 104-byte header that replaces a frame's headers up to its L4 header: Ethernet,
// the outer IP header of the other family, UDP, VXLAN, the inner Ethernet header and the new
// inner IP header. The checksum terms are compressed into carry-save rows in the first stage
// and added in the second, and the third places every field in the layout of the outer
// family.
module encapsulator
  import siit_pkg::*;
(
  input  logic    clk,
  input  logic    rst,
  input  parsed_t parsed,
  input  tenant_t tenant,
  input  xlat_t   xlat,
  input  config_t cfg,
  output hdr_t    hdr
);

  localparam logic [15:0] VXLAN_PORT = 16'd4789;

  // outer IPv4 total length
  logic [15:0] total_length;

  assign total_length = xlat.ulen + 16'd20;

  // outer IPv4 header terms without the total length
  // The constant word holds 0x4500 and the DF word 0x4000. The protocol (17) rides in the
  // low byte of the TTL word.
  logic [1:0][15:0] ipv4_rows;

  csum_compress #(
    .WORDS (6),
    .ROWS  (2)
  ) u_ipv4_rows (
    .words ({16'h8500, cfg.hop_limit, 8'd17, cfg.local_ipv4, tenant.outer_dst[31:0]}),
    .rows  (ipv4_rows)
  );

  // outer IPv6 UDP checksum terms
  // The pseudo-header and the UDP header both carry the UDP length, so it enters once,
  // doubled by a rotate. The constant holds next header 17, port 4789 and the VXLAN and inner
  // Ethernet type words (0x0800 each). The new inner IPv4 header is left out because a header
  // with a valid checksum sums to 0xFFFF, which is zero in one's complement, and the total
  // can never be zero.
  logic [15:0]      udp_length_twice;
  logic [3:0][15:0] udp_rows;

  assign udp_length_twice = {xlat.ulen[14:0], xlat.ulen[15]};

  csum_compress #(
    .WORDS (29),
    .ROWS  (4)
  ) u_udp_rows (
    .words ({cfg.local_ipv6, tenant.outer_dst, udp_length_twice, parsed.sport, 16'h22C6,
             tenant.new_vni, 8'h00, parsed.inner_mac, xlat.seg_sum, parsed.pad_sum}),
    .rows  (udp_rows)
  );

  // stage 1 register
  logic             stage1_valid;
  logic             stage1_drop;
  logic             stage1_outer_v6;
  logic [6:0]       stage1_shift;
  logic             stage1_l4_tcp;
  logic [15:0]      stage1_l4_csum;
  logic [16:0]      stage1_exp_len;
  logic             stage1_long_frame;
  logic [47:0]      stage1_nexthop_mac;
  logic [23:0]      stage1_new_vni;
  logic [127:0]     stage1_outer_dst;
  logic [15:0]      stage1_sport;
  logic [15:0]      stage1_udp_length;
  logic [15:0]      stage1_total_length;
  logic [7:0]       stage1_hop_limit;
  logic [31:0]      stage1_local_ipv4;
  logic [127:0]     stage1_local_ipv6;
  logic [95:0]      stage1_inner_mac;
  logic [39:0][7:0] stage1_inner_hdr;
  logic [1:0][15:0] stage1_ipv4_rows;
  logic [3:0][15:0] stage1_udp_rows;

  always_ff @(posedge clk) begin
    if (rst)
      stage1_valid <= 1'b0;
    else
      stage1_valid <= xlat.valid;
  end

  always_ff @(posedge clk) begin
    stage1_drop <= xlat.drop != DROP_NONE;
    stage1_outer_v6 <= parsed.inner_v6;
    stage1_shift <= 7'(parsed.l4_off - 8'(NEW_HDR_BYTES));
    stage1_l4_tcp <= parsed.l4_tcp;
    stage1_l4_csum <= xlat.l4_csum;
    stage1_exp_len <= parsed.exp_len;
    stage1_long_frame <= parsed.long_frame;
    stage1_nexthop_mac <= tenant.nexthop_mac;
    stage1_new_vni <= tenant.new_vni;
    stage1_outer_dst <= tenant.outer_dst;
    stage1_sport <= parsed.sport;
    stage1_udp_length <= xlat.ulen;
    stage1_total_length <= total_length;
    stage1_hop_limit <= cfg.hop_limit;
    stage1_local_ipv4 <= cfg.local_ipv4;
    stage1_local_ipv6 <= cfg.local_ipv6;
    stage1_inner_mac <= parsed.inner_mac;
    stage1_inner_hdr <= xlat.inner_hdr;
    stage1_ipv4_rows <= ipv4_rows;
    stage1_udp_rows <= udp_rows;
  end

  // outer IPv4 header checksum
  logic [15:0] ipv4_sum;

  csum_tree #(
    .WORDS (3)
  ) u_ipv4_sum (
    .words ({stage1_ipv4_rows, stage1_total_length}),
    .sum   (ipv4_sum)
  );

  // outer IPv6 UDP sum
  logic [15:0] udp_sum;

  csum_tree #(
    .WORDS (4)
  ) u_udp_sum (
    .words (stage1_udp_rows),
    .sum   (udp_sum)
  );

  // stage 2 register
  logic             stage2_valid;
  logic             stage2_drop;
  logic             stage2_outer_v6;
  logic [6:0]       stage2_shift;
  logic             stage2_l4_tcp;
  logic [15:0]      stage2_l4_csum;
  logic [16:0]      stage2_exp_len;
  logic             stage2_long_frame;
  logic [47:0]      stage2_nexthop_mac;
  logic [23:0]      stage2_new_vni;
  logic [127:0]     stage2_outer_dst;
  logic [15:0]      stage2_sport;
  logic [15:0]      stage2_udp_length;
  logic [15:0]      stage2_total_length;
  logic [7:0]       stage2_hop_limit;
  logic [31:0]      stage2_local_ipv4;
  logic [127:0]     stage2_local_ipv6;
  logic [95:0]      stage2_inner_mac;
  logic [39:0][7:0] stage2_inner_hdr;
  logic [15:0]      stage2_ipv4_checksum;
  logic [15:0]      stage2_udp_sum;

  always_ff @(posedge clk) begin
    if (rst)
      stage2_valid <= 1'b0;
    else
      stage2_valid <= stage1_valid;
  end

  always_ff @(posedge clk) begin
    stage2_drop <= stage1_drop;
    stage2_outer_v6 <= stage1_outer_v6;
    stage2_shift <= stage1_shift;
    stage2_l4_tcp <= stage1_l4_tcp;
    stage2_l4_csum <= stage1_l4_csum;
    stage2_exp_len <= stage1_exp_len;
    stage2_long_frame <= stage1_long_frame;
    stage2_nexthop_mac <= stage1_nexthop_mac;
    stage2_new_vni <= stage1_new_vni;
    stage2_outer_dst <= stage1_outer_dst;
    stage2_sport <= stage1_sport;
    stage2_udp_length <= stage1_udp_length;
    stage2_total_length <= stage1_total_length;
    stage2_hop_limit <= stage1_hop_limit;
    stage2_local_ipv4 <= stage1_local_ipv4;
    stage2_local_ipv6 <= stage1_local_ipv6;
    stage2_inner_mac <= stage1_inner_mac;
    stage2_inner_hdr <= stage1_inner_hdr;
    stage2_ipv4_checksum <= ~ipv4_sum;
    stage2_udp_sum <= udp_sum;
  end

  // outer IPv6 UDP checksum, zero sent as 0xFFFF
  logic [15:0] udp_checksum;

  assign udp_checksum = (stage2_udp_sum == 16'hFFFF) ? 16'hFFFF : ~stage2_udp_sum;

  // header layouts
  // The hop limit and local addresses are the ones that went into the checksums in the first
  // stage, carried with the frame, so that a register write during traffic never splits a
  // header. The local MAC is read only here.
  logic [831:0] ipv4_bytes;
  logic [831:0] ipv6_bytes;

  assign ipv4_bytes = {stage2_nexthop_mac, cfg.local_mac, 16'h0800,
                       8'h45, 8'h00, stage2_total_length, 16'h0000, 16'h4000, stage2_hop_limit, 8'd17,
                       stage2_ipv4_checksum, stage2_local_ipv4, stage2_outer_dst[31:0],
                       stage2_sport, VXLAN_PORT, stage2_udp_length, 16'h0000,
                       32'h08000000, stage2_new_vni, 8'h00,
                       stage2_inner_mac, 16'h86DD,
                       320'b0};
  assign ipv6_bytes = {stage2_nexthop_mac, cfg.local_mac, 16'h86DD,
                       32'h60000000, stage2_udp_length, 8'd17, stage2_hop_limit, stage2_local_ipv6,
                       stage2_outer_dst,
                       stage2_sport, VXLAN_PORT, stage2_udp_length, udp_checksum,
                       32'h08000000, stage2_new_vni, 8'h00,
                       stage2_inner_mac, 16'h0800,
                       160'b0};

  // first byte on the wire in lane 0, then the new inner header as the translator gave it
  logic [103:0][7:0] header;

  always_comb begin
    for (int n = 0; n < 104; n++)
      header[n] = stage2_outer_v6 ? ipv6_bytes[831 - 8 * n -: 8] : ipv4_bytes[831 - 8 * n -: 8];
    if (stage2_outer_v6)
      header[103:84] = stage2_inner_hdr[19:0];
    else
      header[103:64] = stage2_inner_hdr;
  end

  // result register
  always_ff @(posedge clk) begin
    if (rst)
      hdr.valid <= 1'b0;
    else
      hdr.valid <= stage2_valid;
  end

  always_ff @(posedge clk) begin
    hdr.drop <= stage2_drop;
    hdr.hdr <= header;
    hdr.shift <= stage2_shift;
    hdr.l4_tcp <= stage2_l4_tcp;
    hdr.l4_csum <= stage2_l4_csum;
    hdr.exp_len <= stage2_exp_len;
    hdr.long_frame <= stage2_long_frame;
  end

endmodule
