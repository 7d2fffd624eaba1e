// Bench data: frames, case files, register map and the table rules the bench needs
`timescale 1ns/1ps

package siit_tb_pkg;

  localparam int LATENCY = 20;

  // register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0004;
  localparam logic [15:0] REG_LOCAL_MAC_LO = 16'h0010;
  localparam logic [15:0] REG_LOCAL_MAC_HI = 16'h0014;
  localparam logic [15:0] REG_LOCAL_IPV4 = 16'h0018;
  localparam logic [15:0] REG_LOCAL_IPV6 = 16'h0020;
  localparam logic [15:0] REG_HOP_LIMIT = 16'h0030;
  localparam logic [15:0] REG_IPV6_MTU = 16'h0034;
  localparam logic [15:0] REG_TENANT_DATA = 16'h0100;
  localparam logic [15:0] REG_TENANT_CMD = 16'h0120;
  localparam logic [15:0] REG_MAP_DATA = 16'h0140;
  localparam logic [15:0] REG_MAP_CMD = 16'h0160;
  localparam logic [15:0] REG_COUNTER = 16'h0200;

  localparam logic [31:0] ID_VALUE = 32'h5117_0100;
  localparam logic [31:0] HOP_LIMIT_RESET = 32'd64;
  localparam logic [31:0] IPV6_MTU_RESET = 32'd1280;
  localparam int NUM_COUNTERS = 18;

  // counters
  localparam int CNT_FRAMES_IN = 0;
  localparam int CNT_FRAMES_OUT = 1;
  localparam int CNT_INIT = 2;
  localparam int CNT_MTU = 11;
  localparam int CNT_UNKNOWN_VNI = 12;
  localparam int CNT_SLOT = 15;
  localparam int CNT_LATE_LENGTH = 16;
  localparam int CNT_INTERFACE = 17;

  // TAP instructions and registers
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_SCAN_MODE = 4'b0010;
  localparam logic [3:0] IR_BIST_RUN = 4'b0011;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0100;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE_VALUE = 32'h1511_7001;
  localparam int BIST_STATUS_BITS = 14;
  localparam int BIST_MIN_CYCLES = 10 * 256;

  // one stream frame, ingress or egress
  class Frame;
    int           seq;
    int           gap;
    logic [511:0] data[$];
    logic [63:0]  keep[$];
    bit           last[$];

    function Frame copy();
      copy = new;
      copy.seq = seq;
      copy.gap = gap;
      copy.data = data;
      copy.keep = keep;
      copy.last = last;
    endfunction

    function int beats();
      return data.size();
    endfunction

    // frame byte n, zero past the stored beats
    function logic [7:0] get_byte(int n);
      if (n / 64 >= data.size())
        return 8'h00;
      return data[n / 64][8 * (n % 64) +: 8];
    endfunction

    function void set_byte(int n, logic [7:0] value);
      data[n / 64][8 * (n % 64) +: 8] = value;
    endfunction

    function logic [15:0] get_word(int n);
      return {get_byte(n), get_byte(n + 1)};
    endfunction
  endclass

  // case file contents
  Frame          case_frames[$];
  Frame          case_expect[int];
  int            case_expect_order[$];
  logic [15:0]   case_write_addr[$];
  logic [31:0]   case_write_data[$];
  logic [31:0]   case_counter[int];
  int            case_drop[int];
  string         case_note[int];

  // "# SEQ: NOTE" comment lines carry the generator's note of a frame
  function automatic void read_note(string line);
    int seq;
    int i;
    int last;
    seq = 0;
    i = 2;
    if (line.len() < 5 || line.getc(0) != "#" || line.getc(1) != " ")
      return;
    while (i < line.len() && line.getc(i) >= "0" && line.getc(i) <= "9") begin
      seq = 10 * seq + int'(line.getc(i) - "0");
      i++;
    end
    if (i == 2 || i + 2 >= line.len() || line.getc(i) != ":")
      return;
    last = line.len() - 1;
    while (last > i && (line.getc(last) == "\n" || line.getc(last) == "\r"))
      last--;
    case_note[seq] = line.substr(i + 2, last);
  endfunction

  // Reads a case file; returns the number of format errors.
  function automatic int read_case(string path);
    int    fd;
    int    errors;
    int    line_number;
    string line;
    string kind;
    Frame  frame;
    bit    frame_is_expect;
    int    beats_left;

    errors = 0;
    line_number = 0;
    beats_left = 0;
    frame = null;
    frame_is_expect = 0;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("ERROR: cannot open case file %s", path);
      return 1;
    end

    while ($fgets(line, fd) > 0) begin
      int fields;
      line_number++;
      kind = "";
      fields = $sscanf(line, "%s", kind);
      if (fields < 1 || kind.len() == 0 || kind.getc(0) == "#") begin
        if (beats_left == 0)
          read_note(line);
        continue;
      end

      if (kind == "beat" || kind == "ebeat") begin
        int           last_flag;
        logic [63:0]  keep;
        logic [511:0] data;
        if ($sscanf(line, "%s %d %h %h", kind, last_flag, keep, data) != 4 || frame == null
            || beats_left == 0 || (kind == "ebeat") != frame_is_expect) begin
          $display("ERROR: %s line %0d: stray or bad %s record", path, line_number, kind);
          errors++;
          continue;
        end
        frame.data.push_back(data);
        frame.keep.push_back(keep);
        frame.last.push_back(last_flag != 0);
        beats_left--;
        continue;
      end

      if (beats_left != 0) begin
        $display("ERROR: %s line %0d: %0d beats missing before this record", path, line_number,
                 beats_left);
        errors++;
        beats_left = 0;
      end

      if (kind == "write") begin
        logic [15:0] addr;
        logic [31:0] data;
        if ($sscanf(line, "%s %h %h", kind, addr, data) != 3) begin
          $display("ERROR: %s line %0d: bad write record", path, line_number);
          errors++;
        end else begin
          case_write_addr.push_back(addr);
          case_write_data.push_back(data);
        end
      end else if (kind == "frame") begin
        int seq;
        int gap;
        int beats;
        if ($sscanf(line, "%s %d %d %d", kind, seq, gap, beats) != 4 || beats < 1
            || seq != case_frames.size()) begin
          $display("ERROR: %s line %0d: bad frame record", path, line_number);
          errors++;
        end else begin
          frame = new;
          frame.seq = seq;
          frame.gap = gap;
          frame_is_expect = 0;
          beats_left = beats;
          case_frames.push_back(frame);
        end
      end else if (kind == "expect") begin
        int seq;
        int beats;
        if ($sscanf(line, "%s %d %d", kind, seq, beats) != 3 || beats < 1
            || case_expect.exists(seq)) begin
          $display("ERROR: %s line %0d: bad expect record", path, line_number);
          errors++;
        end else begin
          frame = new;
          frame.seq = seq;
          frame.gap = 0;
          frame_is_expect = 1;
          beats_left = beats;
          case_expect[seq] = frame;
          case_expect_order.push_back(seq);
        end
      end else if (kind == "counter") begin
        int          index;
        logic [31:0] value;
        if ($sscanf(line, "%s %d %d", kind, index, value) != 3 || index < 0
            || index >= NUM_COUNTERS) begin
          $display("ERROR: %s line %0d: bad counter record", path, line_number);
          errors++;
        end else begin
          case_counter[index] = value;
        end
      end else if (kind == "drop") begin
        int seq;
        int class_code;
        if ($sscanf(line, "%s %d %d", kind, seq, class_code) != 3) begin
          $display("ERROR: %s line %0d: bad drop record", path, line_number);
          errors++;
        end else begin
          case_drop[seq] = class_code;
        end
      end else begin
        $display("ERROR: %s line %0d: unknown record %s", path, line_number, kind);
        errors++;
      end
    end
    $fclose(fd);

    if (beats_left != 0) begin
      $display("ERROR: %s: file ends inside a frame", path);
      errors++;
    end
    foreach (case_expect_order[i])
      if (case_expect_order[i] >= case_frames.size()) begin
        $display("ERROR: %s: expect for missing frame %0d", path, case_expect_order[i]);
        errors++;
      end
    return errors;
  endfunction

  // one's complement sum of count frame bytes from the given one, as big-endian words
  function automatic logic [15:0] ones_sum(Frame frame, int from, int count, logic [31:0] start = 0);
    logic [31:0] sum;
    sum = start;
    for (int i = 0; i < count; i += 2) begin
      sum += {16'h0000, frame.get_byte(from + i), (i + 1 < count) ? frame.get_byte(from + i + 1) : 8'h00};
      sum = {16'h0000, sum[15:0]} + {16'h0000, sum[31:16]};
    end
    return sum[15:0] + 16'(sum[31:16]);
  endfunction

  // Outer checksums that an egress frame needs, worked out from its own bytes: the IPv4 header
  // checksum (RFC 791) and the UDP checksum over the IPv6 pseudo-header (RFC 768, RFC 8200).
  function automatic logic [15:0] ipv4_checksum_needed(Frame frame);
    logic [15:0] sum;
    sum = ones_sum(frame, 14, 10);
    sum = ones_sum(frame, 26, 8, {16'h0000, sum});
    return ~sum;
  endfunction

  function automatic logic [15:0] udp_checksum_needed(Frame frame);
    logic [15:0] length;
    logic [15:0] sum;
    length = frame.get_word(58);
    sum = ones_sum(frame, 22, 38, 32'd17 + {16'h0000, length});
    sum = ones_sum(frame, 62, int'(length) - 8, {16'h0000, sum});
    return (~sum == 16'h0000) ? 16'hffff : ~sum;
  endfunction

  // tenant index from the VNI
  function automatic logic [7:0] tenant_index(logic [23:0] vni);
    return vni[7:0] ^ vni[15:8] ^ vni[23:16];
  endfunction

  // mapping index from the key address and tenant tag
  function automatic logic [7:0] map_index(logic [127:0] addr, bit v6, logic [11:0] tag);
    logic [7:0] index;
    index = tag[7:0] ^ {4'h0, tag[11:8]};
    for (int i = 0; i < (v6 ? 16 : 4); i++)
      index ^= addr[8 * i +: 8];
    return index;
  endfunction

  // Header fields of a frame that the table tests need: VNI and inner addresses.
  function automatic bit frame_keys(Frame frame, output logic [23:0] vni, output bit inner_v6,
                                    output logic [127:0] src, output logic [127:0] dst);
    int          outer;
    int          udp;
    int          vxlan;
    int          inner;
    logic [15:0] ethertype;

    vni = '0;
    inner_v6 = 0;
    src = '0;
    dst = '0;
    outer = (frame.get_word(12) == 16'h8100) ? 16 : 12;
    ethertype = frame.get_word(outer);
    if (ethertype == 16'h0800)
      udp = outer + 2 + 4 * int'(frame.get_byte(outer + 2) & 8'h0f);
    else if (ethertype == 16'h86dd)
      udp = outer + 2 + 40;
    else
      return 0;
    vxlan = udp + 8;
    vni = {frame.get_byte(vxlan + 4), frame.get_byte(vxlan + 5), frame.get_byte(vxlan + 6)};
    inner = vxlan + 8 + 14;
    ethertype = frame.get_word(vxlan + 8 + 12);
    if (ethertype == 16'h0800) begin
      for (int i = 0; i < 4; i++) begin
        src[8 * (3 - i) +: 8] = frame.get_byte(inner + 12 + i);
        dst[8 * (3 - i) +: 8] = frame.get_byte(inner + 16 + i);
      end
    end else if (ethertype == 16'h86dd) begin
      inner_v6 = 1;
      for (int i = 0; i < 16; i++) begin
        src[8 * (15 - i) +: 8] = frame.get_byte(inner + 8 + i);
        dst[8 * (15 - i) +: 8] = frame.get_byte(inner + 24 + i);
      end
    end else begin
      return 0;
    end
    return 1;
  endfunction

  // Alternative tenant entry with the same checksum sums: next-hop MAC changed, and the
  // new VNI changed so that its 16-bit word sum stays (an IPv6 outer UDP checksum covers it).
  // The first and third VNI bytes are both high bytes of their words on the wire.
  function automatic logic [255:0] tenant_alternative(logic [255:0] entry);
    logic [255:0] result;
    logic [7:0]   first;
    logic [7:0]   third;

    result = entry;
    result[237:190] = entry[237:190] ^ 48'h0a0b_0c0d_0e0f;
    first = entry[48:41];
    third = entry[32:25];
    if (!entry[61]) begin
      result[48:25] = entry[48:25] ^ 24'h5a_a5_3c;
    end else if (first != 8'hff && third != 8'h00) begin
      result[48:41] = first + 8'd1;
      result[32:25] = third - 8'd1;
    end else if (first != 8'h00 && third != 8'hff) begin
      result[48:41] = first - 8'd1;
      result[32:25] = third + 8'd1;
    end
    return result;
  endfunction

  // Alternative mapping entry: the result address rotated by one 16-bit word, so every
  // checksum stays and an IPv6 result changes in all three macros of the way.
  function automatic logic [191:0] map_alternative(logic [191:0] entry);
    logic [191:0] result;
    result = entry;
    if (!entry[1])
      result[173:46] = {entry[157:46], entry[173:158]};
    else
      result[45:14] = {entry[29:14], entry[45:30]};
    return result;
  endfunction

endpackage
