package siit_pkg;

  // pipeline
  localparam int BEAT_BYTES = 64;
  localparam int LATENCY = 20;
  localparam int DELAY_CYCLES = 11;
  localparam int NEW_HDR_BYTES = 104;

  // drop classes, lowest code wins
  localparam logic [3:0] DROP_NONE = 4'd0;
  localparam logic [3:0] DROP_INIT = 4'd1;
  localparam logic [3:0] DROP_INTERFACE = 4'd2;
  localparam logic [3:0] DROP_NOT_VXLAN = 4'd3;
  localparam logic [3:0] DROP_MALFORMED = 4'd4;
  localparam logic [3:0] DROP_FRAGMENT = 4'd5;
  localparam logic [3:0] DROP_TOO_DEEP = 4'd6;
  localparam logic [3:0] DROP_OTHER_PROTOCOL = 4'd7;
  localparam logic [3:0] DROP_TTL = 4'd8;
  localparam logic [3:0] DROP_UDP_ZERO = 4'd9;
  localparam logic [3:0] DROP_MTU = 4'd10;
  localparam logic [3:0] DROP_UNKNOWN_VNI = 4'd11;
  localparam logic [3:0] DROP_FAMILY = 4'd12;
  localparam logic [3:0] DROP_MAPPING_MISS = 4'd13;
  localparam logic [3:0] DROP_SLOT = 4'd14;

  // one stream beat inside the pipe
  typedef struct packed {
    logic         valid;
    logic         sof;
    logic         last;
    logic         early;
    logic [6:0]   count;
    logic [511:0] data;
  } beat_t;

  // parser result, c6
  typedef struct packed {
    logic         valid;
    logic [3:0]   drop;
    logic         outer_v6;
    logic         inner_v6;
    logic [23:0]  vni;
    logic [15:0]  sport;
    logic [15:0]  ulen;
    logic [7:0]   hin;
    logic [7:0]   l4_off;
    logic         l4_tcp;
    logic [15:0]  l4_csum;
    logic [15:0]  l4_len;
    logic [7:0]   tos;
    logic [7:0]   ttl;
    logic [127:0] src;
    logic [127:0] dst;
    logic [95:0]  inner_mac;
    logic [15:0]  pad_sum;
    logic [16:0]  exp_len;
    logic         long_frame;
  } parsed_t;

  // tenant result, c7
  typedef struct packed {
    logic         valid;
    logic         init;
    logic         hit;
    logic [11:0]  tag;
    logic [23:0]  new_vni;
    logic         tunnel_v6;
    logic [127:0] outer_dst;
    logic [47:0]  nexthop_mac;
  } tenant_t;

  // mapping result, c11
  typedef struct packed {
    logic         valid;
    logic         init;
    logic         slot;
    logic         src_hit;
    logic         dst_hit;
    logic [127:0] new_src;
    logic [127:0] new_dst;
  } mapped_t;

  // translator result, c13
  typedef struct packed {
    logic         valid;
    logic [3:0]   drop;
    logic [319:0] inner_hdr;
    logic [15:0]  l4_csum;
    logic [15:0]  seg_sum;
    logic [15:0]  ulen;
  } xlat_t;

  // encapsulator result, c16
  typedef struct packed {
    logic         valid;
    logic         drop;
    logic [831:0] hdr;
    logic [6:0]   shift;
    logic         l4_tcp;
    logic [15:0]  l4_csum;
    logic [16:0]  exp_len;
    logic         long_frame;
  } hdr_t;

  // configuration registers
  typedef struct packed {
    logic [47:0]  local_mac;
    logic [31:0]  local_ipv4;
    logic [127:0] local_ipv6;
    logic [7:0]   hop_limit;
    logic [15:0]  mtu;
  } config_t;

  // shared BIST controls, broadcast to every macro wrapper
  typedef struct packed {
    logic       sel;
    logic       ce;
    logic       we;
    logic [7:0] addr;
    logic       wbit;
    logic       exp;
  } bist_t;

endpackage
