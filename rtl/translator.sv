// Builds the new inner IP header of a frame and settles its final drop class. The L4 checksum
// update (RFC 1624, eqn. 3) and the new pseudo-header sum are carry-save trees split over the
// two stages, with the end-around-carry adders in the second. The IPv4 header checksum is
// compressed in the first stage and added and placed into the header in the second.
module translator
  import siit_pkg::*;
(
  input  logic    clk,
  input  logic    rst,
  input  parsed_t parsed,
  input  tenant_t tenant,
  input  mapped_t mapped,
  output xlat_t   xlat
);

  // final drop class, lowest code wins
  logic [3:0] drop;

  always_comb begin
    drop = DROP_NONE;
    if (mapped.slot)
      drop = DROP_SLOT;
    // a frame that lost its source lookup cannot hit, so it counts as slot, not as a miss
    if (!mapped.slot && !(mapped.src_hit && mapped.dst_hit))
      drop = DROP_MAPPING_MISS;
    if (tenant.tunnel_v6 != parsed.inner_v6)
      drop = DROP_FAMILY;
    if (!tenant.hit)
      drop = DROP_UNKNOWN_VNI;
    if (parsed.drop != DROP_NONE && (drop == DROP_NONE || parsed.drop < drop))
      drop = parsed.drop;
    if (tenant.init || mapped.init)
      drop = DROP_INIT;
  end

  // L4 checksum terms
  // The update ~c + ~csum(old) + csum(new) is congruent, modulo 0xFFFF, to ~c plus the
  // complement of every old address word plus every new one, which one tree can take. An
  // IPv4 address sits in the low 32 bits, so each family has its own tree and the family
  // picks the rows, which keeps the wide select out of the front of the trees.
  logic [15:0]      checksum_inverse;
  logic [127:0]     old_src_inverse;
  logic [127:0]     old_dst_inverse;
  logic [2:0][15:0] to_ipv6_rows;
  logic [2:0][15:0] to_ipv4_rows;
  logic [2:0][15:0] update_rows;

  assign checksum_inverse = ~parsed.l4_csum;
  assign old_src_inverse = ~parsed.src;
  assign old_dst_inverse = ~parsed.dst;

  csum_compress #(
    .WORDS (21),
    .ROWS  (3)
  ) u_to_ipv6_rows (
    .words ({checksum_inverse, old_src_inverse[31:0], old_dst_inverse[31:0], mapped.new_src,
             mapped.new_dst}),
    .rows  (to_ipv6_rows)
  );

  csum_compress #(
    .WORDS (21),
    .ROWS  (3)
  ) u_to_ipv4_rows (
    .words ({checksum_inverse, old_src_inverse, old_dst_inverse, mapped.new_src[31:0],
             mapped.new_dst[31:0]}),
    .rows  (to_ipv4_rows)
  );

  assign update_rows = parsed.inner_v6 ? to_ipv4_rows : to_ipv6_rows;

  // zero sum of the update
  // Congruence cannot tell a sum of zero from one of 0xFFFF. The true sum is zero exactly
  // when c is 0xFFFF, every new address word is zero and the old words are not all zero
  // (their sum is then 0xFFFF), so that case is flagged here and settled in stage 2.
  logic old_zero;
  logic new_zero;
  logic update_zero;

  assign old_zero = parsed.inner_v6 ? (parsed.src == '0 && parsed.dst == '0)
                                    : (parsed.src[31:0] == '0 && parsed.dst[31:0] == '0);
  assign new_zero = parsed.inner_v6 ? (mapped.new_src[31:0] == '0 && mapped.new_dst[31:0] == '0)
                                    : (mapped.new_src == '0 && mapped.new_dst == '0);
  assign update_zero = parsed.l4_csum == 16'hFFFF && new_zero && !old_zero;

  // new pseudo-header terms
  logic [15:0]      protocol_word;
  logic [2:0][15:0] to_ipv6_pseudo_rows;
  logic [2:0][15:0] to_ipv4_pseudo_rows;
  logic [2:0][15:0] pseudo_rows;

  assign protocol_word = parsed.l4_tcp ? 16'd6 : 16'd17;

  csum_compress #(
    .WORDS (18),
    .ROWS  (3)
  ) u_to_ipv6_pseudo_rows (
    .words ({protocol_word, parsed.l4_len, mapped.new_src, mapped.new_dst}),
    .rows  (to_ipv6_pseudo_rows)
  );

  csum_compress #(
    .WORDS (6),
    .ROWS  (3)
  ) u_to_ipv4_pseudo_rows (
    .words ({protocol_word, parsed.l4_len, mapped.new_src[31:0], mapped.new_dst[31:0]}),
    .rows  (to_ipv4_pseudo_rows)
  );

  assign pseudo_rows = parsed.inner_v6 ? to_ipv4_pseudo_rows : to_ipv6_pseudo_rows;

  // header fields
  logic [7:0]  protocol;
  logic [7:0]  hop_limit;
  logic [15:0] total_length;
  logic [15:0] udp_length_in;

  assign protocol = parsed.l4_tcp ? 8'd6 : 8'd17;
  assign hop_limit = parsed.ttl - 8'd1;
  assign total_length = parsed.l4_len + 16'd20;
  assign udp_length_in = parsed.ulen - {8'b0, parsed.hin};

  // IPv4 header checksum terms
  // The constant word holds 0x4500, the DF word 0x4000, the 20 of the total length, the
  // protocol and -0x100 for the TTL decrement, so the tree takes the raw TTL and length.
  // The sum is exact because it can never be zero.
  logic [15:0]      ipv4_constant;
  logic [1:0][15:0] ipv4_rows;

  assign ipv4_constant = parsed.l4_tcp ? 16'h841A : 16'h8425;

  csum_compress #(
    .WORDS (7),
    .ROWS  (2)
  ) u_ipv4_rows (
    .words ({parsed.ttl, parsed.tos, parsed.l4_len, ipv4_constant, mapped.new_src[31:0],
             mapped.new_dst[31:0]}),
    .rows  (ipv4_rows)
  );

  // new inner header without the IPv4 checksum
  logic [319:0]     ipv4_bytes;
  logic [319:0]     ipv6_bytes;
  logic [39:0][7:0] header;

  assign ipv4_bytes = {8'h45, parsed.tos, total_length, 16'h0000, 16'h4000, hop_limit, protocol,
                       16'h0000, mapped.new_src[31:0], mapped.new_dst[31:0], 160'b0};
  assign ipv6_bytes = {4'h6, parsed.tos, 20'h00000, parsed.l4_len, protocol, hop_limit,
                       mapped.new_src, mapped.new_dst};

  // first byte on the wire in lane 0
  always_comb begin
    for (int n = 0; n < 40; n++)
      header[n] = parsed.inner_v6 ? ipv4_bytes[319 - 8 * n -: 8] : ipv6_bytes[319 - 8 * n -: 8];
  end

  // stage 1 register
  logic             stage1_valid;
  logic [3:0]       stage1_drop;
  logic             stage1_to_ipv4;
  logic             stage1_l4_tcp;
  logic [39:0][7:0] stage1_header;
  logic [2:0][15:0] stage1_update_rows;
  logic             stage1_update_zero;
  logic [2:0][15:0] stage1_pseudo_rows;
  logic [1:0][15:0] stage1_ipv4_rows;
  logic [15:0]      stage1_udp_length_in;

  always_ff @(posedge clk) begin
    if (rst)
      stage1_valid <= 1'b0;
    else
      stage1_valid <= parsed.valid;
  end

  always_ff @(posedge clk) begin
    stage1_drop <= drop;
    stage1_to_ipv4 <= parsed.inner_v6;
    stage1_l4_tcp <= parsed.l4_tcp;
    stage1_header <= header;
    stage1_update_rows <= update_rows;
    stage1_update_zero <= update_zero;
    stage1_pseudo_rows <= pseudo_rows;
    stage1_ipv4_rows <= ipv4_rows;
    stage1_udp_length_in <= udp_length_in;
  end

  // L4 checksum update
  logic [1:0][15:0] update_pair;
  logic [15:0]      update_sum;
  logic             update_congruent_zero;
  logic [15:0]      l4_csum;

  csum_compress #(
    .WORDS (3),
    .ROWS  (2)
  ) u_update_pair (
    .words (stage1_update_rows),
    .rows  (update_pair)
  );

  csum_tree #(
    .WORDS (2)
  ) u_update_sum (
    .words (update_pair),
    .sum   (update_sum)
  );

  // Two rows add to a multiple of 0xFFFF exactly when both are zero, both are all ones, or
  // one is the complement of the other. This is checked beside the adder, not after it.
  assign update_congruent_zero = (update_pair[0] ^ update_pair[1]) == 16'hFFFF
      || (update_pair[0] & update_pair[1]) == 16'hFFFF
      || (update_pair[0] | update_pair[1]) == 16'h0000;

  // A sum of zero gives 0xFFFF, one of 0xFFFF gives 0, and UDP sends 0 as 0xFFFF.
  always_comb begin
    if (update_congruent_zero)
      l4_csum = (stage1_update_zero || !stage1_l4_tcp) ? 16'hFFFF : 16'h0000;
    else
      l4_csum = ~update_sum;
  end

  // new pseudo-header sum, never zero because of the protocol word
  logic [15:0] pseudo_sum;

  csum_tree #(
    .WORDS (3)
  ) u_pseudo_sum (
    .words (stage1_pseudo_rows),
    .sum   (pseudo_sum)
  );

  // IPv4 header checksum into the header
  logic [15:0]      ipv4_sum;
  logic [39:0][7:0] inner_header;

  csum_tree #(
    .WORDS (2)
  ) u_ipv4_sum (
    .words (stage1_ipv4_rows),
    .sum   (ipv4_sum)
  );

  always_comb begin
    inner_header = stage1_header;
    if (stage1_to_ipv4) begin
      inner_header[10] = ~ipv4_sum[15:8];
      inner_header[11] = ~ipv4_sum[7:0];
    end
  end

  // UDP length with the new inner header. It fits in 16 bits, as does the outer IPv4 total
  // length formed from it, because the parser drops as mtu any frame whose translated lengths
  // would pass 65,535.
  logic [15:0] udp_length;

  assign udp_length = stage1_udp_length_in + (stage1_to_ipv4 ? 16'd20 : 16'd40);

  // result register
  always_ff @(posedge clk) begin
    if (rst)
      xlat.valid <= 1'b0;
    else
      xlat.valid <= stage1_valid;
  end

  always_ff @(posedge clk) begin
    xlat.drop <= stage1_drop;
    xlat.inner_hdr <= inner_header;
    xlat.l4_csum <= l4_csum;
    xlat.seg_sum <= ~pseudo_sum;
    xlat.ulen <= udp_length;
  end

endmodule
