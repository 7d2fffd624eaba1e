// Two-way mapping table in six 256x64 macros, way w in M{w}0 to M{w}2. Each frame reads both
// ways for its source at c7 and for its destination at c8, so the macros do one lookup read a
// cycle, the way compare follows two cycles after the read and the frame's result is
// registered at c11. A MAP_CMD write is posted into a one-entry holding register, which every
// lookup checks in the cycle after its read. It is written in the next cycle that has no
// lookup read, or once it has waited 64 cycles, in place of a frame's source read (that frame
// is dropped with class slot), and it is dropped if BIST or the sweep takes the tables first.
// A MAP_CMD read goes through the same register.
module addr_map
  import siit_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  // verilator lint_off UNUSEDSIGNAL
  // only the inner family and the two addresses of the parser result are used here
  input  parsed_t      parsed,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         tag_valid,
  input  logic [11:0]  tag,
  output mapped_t      mapped,
  input  logic         tables_busy,
  input  logic         sweep_active,
  input  logic [7:0]   sweep_index,
  input  logic         cmd_valid,
  input  logic         cmd_we,
  input  logic         cmd_way,
  input  logic [7:0]   cmd_index,
  // verilator lint_off UNUSEDSIGNAL
  // entry bits 191:174 are always written as zero
  input  logic [191:0] cmd_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic         cmd_done,
  output logic [191:0] cmd_rdata,
  output logic         held,
  input  bist_t        bist,
  output logic [5:0]   bist_fail
);

  localparam int ENTRY_BITS = 174;

  // table index of a key
  function automatic logic [7:0] key_index(
    input logic [127:0] address,
    input logic         v6,
    input logic [11:0]  key_tag
  );
    logic [7:0] low;
    logic [7:0] high;
    low = key_tag[7:0] ^ {4'h0, key_tag[11:8]};
    for (int k = 0; k < 4; k++)
      low = low ^ address[8*k +: 8];
    high = '0;
    for (int k = 4; k < 16; k++)
      high = high ^ address[8*k +: 8];
    return low ^ (high & {8{v6}});
  endfunction

  // frame context, c7 to c11
  // The key chains are plain delays of the parser result, the same as the header context
  // that the top carries, so synthesis can share those flops after flattening.
  logic [11:7]  frame_valid;
  logic [11:8]  frame_init;
  logic [11:8]  frame_slot;
  logic [9:7]   key_v6;
  logic [9:7]   key_tag_valid;
  logic [11:0]  key_tag [7:9];
  logic [127:0] source_key [7:8];
  logic [127:0] dest_key [7:9];

  // holding register
  logic                  op_valid;
  logic                  op_we;
  logic                  op_way;
  logic [7:0]            op_index;
  logic [ENTRY_BITS-1:0] op_data;
  logic [6:0]            op_age;
  logic                  op_aged;
  logic                  cmd_active;
  logic                  write_ack;
  logic                  accept;
  logic                  op_done;

  // cycle plan, decided one cycle ahead of the macros
  logic       source_slot;
  logic       dest_slot;
  logic       op_slot;
  logic [7:0] read_index;
  logic       source_next;
  logic       dest_next;
  logic       free_next;
  logic       op_next;

  // A start one cycle after the previous one would read in the previous frame's destination
  // cycle. The destination read wins, and the later frame (dropped as interface) reads nothing.
  assign dest_next = source_slot;
  assign source_next = parsed.valid & ~source_slot;
  assign free_next = ~source_next & ~dest_next;
  assign op_next = op_valid & ~op_slot & ~tables_busy & (free_next | (op_aged & source_next));

  always_ff @(posedge clk) begin
    if (rst) begin
      source_slot <= 1'b0;
      dest_slot <= 1'b0;
      op_slot <= 1'b0;
    end else begin
      source_slot <= source_next;
      dest_slot <= dest_next;
      op_slot <= op_next;
    end
  end

  always_ff @(posedge clk) begin
    if (op_next)
      read_index <= op_index;
    else if (dest_next)
      read_index <= key_index(dest_key[7], key_v6[7], key_tag[7]);
    else
      read_index <= key_index(parsed.src, parsed.inner_v6, tag);
  end

  // frame context
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_valid <= '0;
      frame_init <= '0;
      frame_slot <= '0;
      key_tag_valid <= '0;
    end else begin
      frame_valid <= {frame_valid[10:7], parsed.valid};
      frame_init <= {frame_init[10:9], frame_init[8] | tables_busy, tables_busy};
      frame_slot <= {frame_slot[10:8], source_slot & op_slot};
      key_tag_valid <= {key_tag_valid[8:7], tag_valid};
    end
  end

  always_ff @(posedge clk) begin
    key_v6 <= {key_v6[8:7], parsed.inner_v6};
    key_tag[7] <= tag;
    source_key[7] <= parsed.src;
    source_key[8] <= source_key[7];
    dest_key[7] <= parsed.dst;
    for (int stage = 8; stage <= 9; stage++) begin
      key_tag[stage] <= key_tag[stage - 1];
      dest_key[stage] <= dest_key[stage - 1];
    end
  end

  // macro access
  logic         lookup_read;
  logic         op_read;
  logic         op_write;
  logic         ram_read;
  logic         read_done;
  logic [1:0]   ram_ce;
  logic         ram_we;
  logic [7:0]   ram_addr;
  logic [191:0] ram_wdata;
  // verilator lint_off UNUSEDSIGNAL
  // read bits 191:174 hold no field
  logic [191:0] ram_rdata [2];
  // verilator lint_on UNUSEDSIGNAL

  assign lookup_read = (source_slot & ~op_slot) | dest_slot;
  assign op_read = op_slot & ~op_we;
  assign op_write = op_slot & op_we;
  assign ram_read = lookup_read | op_read;
  assign read_done = ram_read & ~tables_busy;
  assign op_done = op_slot & ~tables_busy;

  // The sweep and BIST take the macros in the cycle they own them, so a slot planned for that
  // cycle does nothing and the holding register tries again.
  assign ram_we = sweep_active | op_write;
  assign ram_addr = sweep_active ? sweep_index : read_index;
  assign ram_wdata = {{(192 - ENTRY_BITS){1'b0}}, op_data & {ENTRY_BITS{~sweep_active}}};

  for (genvar way = 0; way < 2; way++) begin : g_way
    assign ram_ce[way] = sweep_active | ram_read | (op_write & (op_way == way));

    for (genvar part = 0; part < 3; part++) begin : g_part
      sram_256x64 u_ram (
        .clk       (clk),
        .ce        (ram_ce[way]),
        .we        (ram_we),
        .addr      (ram_addr),
        .wdata     (ram_wdata[64*part +: 64]),
        .rdata     (ram_rdata[way][64*part +: 64]),
        .bist      (bist),
        .bist_fail (bist_fail[3*way + part])
      );
    end
  end

  // holding register
  assign accept = cmd_valid & ~cmd_active & ~op_valid & ~tables_busy;
  assign op_aged = op_age[6];

  always_ff @(posedge clk) begin
    if (rst) begin
      op_valid <= 1'b0;
      op_age <= '0;
      cmd_active <= 1'b0;
      write_ack <= 1'b0;
    end else begin
      write_ack <= accept & cmd_we;

      // A held write is dropped when BIST or the sweep takes the tables, since the sweep that
      // follows clears every entry. A held read waits and completes after them.
      if (accept)
        op_valid <= 1'b1;
      else if (op_done | (tables_busy & op_we))
        op_valid <= 1'b0;

      if (accept)
        op_age <= '0;
      else if (op_valid & ~op_aged)
        op_age <= op_age + 7'd1;

      if (accept)
        cmd_active <= 1'b1;
      else if (cmd_done)
        cmd_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      op_we <= cmd_we;
      op_way <= cmd_way;
      op_index <= cmd_index;
      op_data <= cmd_wdata[ENTRY_BITS-1:0];
    end
  end

  assign held = op_valid & op_we;

  // read data, one cycle after the read
  // A held write for the index just read replaces that way's data here. The holding register
  // keeps its entry up to and including the cycle of its own macro write, so a lookup that
  // read the old entry gets the new one here, and a lookup that reads later finds it in the
  // macro. No shadow copy is needed after the write.
  logic       data_read;
  logic       data_source;
  logic       data_dest;
  logic       data_op;
  logic [7:0] data_index;
  logic [1:0] data_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      data_read <= 1'b0;
      data_source <= 1'b0;
      data_dest <= 1'b0;
      data_op <= 1'b0;
    end else begin
      data_read <= read_done;
      data_source <= source_slot & ~op_slot;
      data_dest <= dest_slot;
      data_op <= op_read & ~tables_busy;
    end
    data_index <= read_index;
  end

  for (genvar way = 0; way < 2; way++) begin : g_held
    assign data_held[way] = held & (op_way == way) & (op_index == data_index);
  end

  // entries and the key they are compared with, two cycles after the read
  // A source lookup takes its key at c8 and a destination lookup at c9 of its frame. The key
  // is selected here rather than at the compare, which keeps the wide select off that stage.
  logic                  entry_read;
  logic                  entry_source;
  logic                  entry_dest;
  logic                  entry_op;
  logic [ENTRY_BITS-1:0] entry [2];
  logic                  compare_v6;
  logic                  compare_tag_valid;
  logic [11:0]           compare_tag;
  logic [127:0]          compare_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_read <= 1'b0;
      entry_source <= 1'b0;
      entry_dest <= 1'b0;
      entry_op <= 1'b0;
    end else begin
      entry_read <= data_read;
      entry_source <= data_source;
      entry_dest <= data_dest;
      entry_op <= data_op;
    end
    for (int way = 0; way < 2; way++)
      entry[way] <= data_held[way] ? op_data : ram_rdata[way][ENTRY_BITS-1:0];
    if (data_source) begin
      compare_v6 <= key_v6[8];
      compare_tag_valid <= key_tag_valid[8];
      compare_tag <= key_tag[8];
      compare_address <= source_key[8];
    end else begin
      compare_v6 <= key_v6[9];
      compare_tag_valid <= key_tag_valid[9];
      compare_tag <= key_tag[9];
      compare_address <= dest_key[9];
    end
  end

  // way compare
  logic [1:0]   way_hit;
  logic [127:0] way_result [2];
  logic         first_way;
  logic         second_way;
  logic [127:0] result;

  for (genvar way = 0; way < 2; way++) begin : g_compare
    logic tag_match;
    logic family_match;
    logic v4_match;
    logic v6_match;

    assign tag_match = entry[way][13:2] == compare_tag;
    assign family_match = entry[way][1] == compare_v6;
    assign v4_match = entry[way][45:14] == compare_address[31:0];
    assign v6_match = entry[way][173:46] == compare_address;
    assign way_hit[way] = entry_read & compare_tag_valid & entry[way][0] & family_match & tag_match
                        & (compare_v6 ? v6_match : v4_match);
    assign way_result[way] = compare_v6 ? {96'h0, entry[way][45:14]} : entry[way][173:46];
  end

  assign first_way = way_hit[0];
  assign second_way = ~way_hit[0] & way_hit[1];
  assign result = ({128{first_way}} & way_result[0]) | ({128{second_way}} & way_result[1]);

  // lookup results, three cycles after the read
  logic         result_source_hit;
  logic         result_dest_hit;
  logic [127:0] result_address;
  logic         source_hit_c11;
  logic [127:0] new_source_c11;

  always_ff @(posedge clk) begin
    if (rst) begin
      result_source_hit <= 1'b0;
      result_dest_hit <= 1'b0;
      source_hit_c11 <= 1'b0;
    end else begin
      result_source_hit <= (|way_hit) & entry_source;
      result_dest_hit <= (|way_hit) & entry_dest;
      source_hit_c11 <= result_source_hit;
    end
    result_address <= result;
    new_source_c11 <= result_address;
  end

  assign mapped.valid = frame_valid[11];
  assign mapped.init = frame_init[11];
  assign mapped.slot = frame_slot[11];
  assign mapped.src_hit = source_hit_c11;
  assign mapped.dst_hit = result_dest_hit;
  assign mapped.new_src = new_source_c11;
  assign mapped.new_dst = result_address;

  // command completion
  assign cmd_done = write_ack | entry_op;
  assign cmd_rdata = {{(192 - ENTRY_BITS){1'b0}}, op_way ? entry[1] : entry[0]};

endmodule
