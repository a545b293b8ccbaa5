// ============================================================================
// sf_pkg.sv : snoop filter sizes, field layouts and SECDED code
// ============================================================================
package sf_pkg;

  // ------------------------------------------------------------------------
  // Sizes
  // ------------------------------------------------------------------------
  localparam int NUM_BANKS        = 8;
  localparam int NUM_CORES        = 32;
  localparam int NUM_WAYS         = 8;
  // Sets are indexed by their 8-bit field, so the count is for reference
  /* verilator lint_off UNUSEDPARAM */
  localparam int NUM_SETS         = 256;
  /* verilator lint_on UNUSEDPARAM */
  localparam int TAG_BITS         = 25;
  localparam int LA_BITS          = 40;
  localparam int REQID_BITS       = 11;
  localparam int CORE_BITS        = 5;
  localparam int ENTRY_BITS       = 6;
  localparam int DLB_SLOTS        = 32;
  localparam int TP_CREDITS       = 4;
  localparam int MESH_RSP_CREDITS = 8;
  localparam int SNOOP_SKID       = 3;

  // ------------------------------------------------------------------------
  // Request opcodes
  // ------------------------------------------------------------------------
  localparam logic [3:0] OP_LOOKUP    = 4'd0;
  localparam logic [3:0] OP_RD_SHARED = 4'd1;
  localparam logic [3:0] OP_RD_UNIQUE = 4'd2;
  localparam logic [3:0] OP_EVICT     = 4'd3;

  // ------------------------------------------------------------------------
  // Directory entry states
  // ------------------------------------------------------------------------
  localparam logic [1:0] ST_I        = 2'd0;
  localparam logic [1:0] ST_S        = 2'd1;
  localparam logic [1:0] ST_E        = 2'd2;
  localparam logic [1:0] ST_DISABLED = 2'd3;

  // ------------------------------------------------------------------------
  // Request payload, tp_req_data[63:0]
  // ------------------------------------------------------------------------
  localparam int RQ_OP_LO    = 0;
  localparam int RQ_CORE_LO  = 4;
  localparam int RQ_ID_LO    = 9;
  localparam int RQ_LA_LO    = 20;
  localparam int RQ_RSVD_LO  = 60;

  // ------------------------------------------------------------------------
  // Request bus from the scheduler to the banks
  // ------------------------------------------------------------------------
  typedef struct packed {
    logic                  malformed;
    logic [1:0]            op;
    logic [CORE_BITS-1:0]  core;
    logic [REQID_BITS-1:0] reqid;
    logic [TAG_BITS-1:0]   tag;
    logic [7:0]            set;
  } bank_req_t;

  // ------------------------------------------------------------------------
  // Snoop from a bank to its station: la[39:7], mask, entry
  // ------------------------------------------------------------------------
  typedef struct packed {
    logic [LA_BITS-8:0]    line;
    logic [NUM_CORES-1:0]  mask;
    logic [ENTRY_BITS-1:0] entry;
  } bank_snp_t;

  // ------------------------------------------------------------------------
  // Mesh response header as seen by a bank
  // ------------------------------------------------------------------------
  typedef struct packed {
    logic                  beat;
    logic                  data;
    logic [CORE_BITS-1:0]  core;
    logic [ENTRY_BITS-1:0] entry;
  } bank_mrsp_t;

  // ------------------------------------------------------------------------
  // Writeback beat from a bank to the gather
  // ------------------------------------------------------------------------
  typedef struct packed {
    logic                  beat;
    logic [CORE_BITS-1:0]  core;
    logic [LA_BITS-8:0]    line;
  } bank_wb_t;

  // ------------------------------------------------------------------------
  // SECDED (72,64): data bit i has the i-th 7-bit code that is not a power of
  // two, starting at 3; check bit 7 is the parity of the other 71 bits.
  // ------------------------------------------------------------------------
  function automatic logic [6:0] secded_code(input int index);
    int count;
    int value;
    count = -1;
    value = 2;
    while (count < index) begin
      value = value + 1;
      if ((value & (value - 1)) != 0) begin
        count = count + 1;
      end
    end
    return value[6:0];
  endfunction

  function automatic logic [7:0] secded_check(input logic [63:0] data);
    logic [6:0] check;
    check = '0;
    for (int i = 0; i < 64; i++) begin
      if (data[i]) begin
        check = check ^ secded_code(i);
      end
    end
    return {^{data, check}, check};
  endfunction

endpackage
