// ============================================================================
// sf_top.sv : back-invalidation snoop filter of one LLC slice
// ============================================================================
module sf_top
  import sf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_clk,
  input  logic         rst_axi_n,
  input  logic [3:0]   slice_id,

  // LLC tag pipeline
  input  logic         tp_req_valid,
  input  logic [71:0]  tp_req_data,
  output logic [7:0]   tp_req_credit,
  output logic         tp_rsp_valid,
  output logic [47:0]  tp_rsp_data,

  // Mesh stop
  output logic         mesh_snp_valid,
  output logic [79:0]  mesh_snp_data,
  input  logic         mesh_snp_credit,
  input  logic         mesh_rsp_valid,
  input  logic [15:0]  mesh_rsp_hdr,
  input  logic [255:0] mesh_rsp_data,
  output logic         mesh_rsp_credit,

  // Home agent
  output logic         ha_wb_valid,
  output logic [47:0]  ha_wb_hdr,
  output logic [255:0] ha_wb_data,
  input  logic         ha_wb_ready,

  // AXI4-Lite slave
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_irq,

  // Scan
  input  logic         scan_en,
  // Chains 32 to 35 reach scan_in[35:32] only after scan insertion
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [35:0]  scan_out
);


  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  logic rst_early_n;
  logic rst_core_n;
  logic rst_axi_sync_n;
  logic [3:0] station_rst_n;

  sf_rst u_rst (
    .clk            (clk),
    .rst_n          (rst_n),
    .axi_clk        (axi_clk),
    .rst_axi_n      (rst_axi_n),
    .rst_early_n    (rst_early_n),
    .rst_core_n     (rst_core_n),
    .rst_axi_sync_n (rst_axi_sync_n)
  );

  // --------------------------------------------------------------------------
  // Spine buses
  // --------------------------------------------------------------------------
  logic [NUM_BANKS-1:0]       req_valid;
  bank_req_t                  req;
  logic [NUM_BANKS-1:0]       init_done;
  logic [4:0]                 rsp_valid_chain;
  logic [4:0][47:0]           rsp_data_chain;

  logic [NUM_BANKS-1:0][1:0]  snp_count;
  logic [NUM_BANKS-1:0]       snp_grant;
  bank_snp_t                  snp_from_west;
  bank_snp_t                  snp_from_east;
  bank_snp_t                  snp_s0_s1;
  bank_snp_t                  snp_s3_s2;

  logic [NUM_BANKS-1:0]       mrsp_valid;
  bank_mrsp_t                 mrsp;
  logic [255:0]               mrsp_data;
  logic                       dlb_low_west;
  logic                       dlb_low_east;
  logic                       dlb_low_s0_s1;
  logic                       dlb_low_s3_s2;

  logic [NUM_BANKS-1:0]       wb_req;
  logic [NUM_BANKS-1:0]       wb_grant;
  logic [NUM_BANKS-1:0]       wb_done;
  logic                       wb_valid_west;
  bank_wb_t                   wb_hdr_west;
  logic [255:0]               wb_data_west;
  logic                       wb_valid_east;
  bank_wb_t                   wb_hdr_east;
  logic [255:0]               wb_data_east;
  logic                       wb_valid_s0_s1;
  logic [38:0]                wb_hdr_s0_s1;
  logic [255:0]               wb_data_s0_s1;
  logic                       wb_valid_s3_s2;
  logic [38:0]                wb_hdr_s3_s2;
  logic [255:0]               wb_data_s3_s2;

  logic [NUM_BANKS-1:0]       csr_valid;
  logic                       csr_write;
  logic [3:0]                 csr_addr;
  logic [31:0]                csr_wdata;
  logic [4:0]                 csr_ready_chain;
  logic [4:0][31:0]           csr_rdata_chain;

  logic [4:0]                 err_fatal_chain;
  logic [4:0]                 err_proto_chain;

  logic [2:0]                 irq_status;
  logic [2:0]                 irq_clear;
  logic [31:0]                ecc_corrected;
  logic [31:0]                ecc_uncorrectable;
  logic [31:0]                malformed_count;
  logic [7:0]                 ecc_log;

  // Chains toward the west end start empty at the east end
  assign rsp_valid_chain[4] = 1'b0;
  assign rsp_data_chain[4]  = '0;
  assign csr_ready_chain[4] = 1'b0;
  assign csr_rdata_chain[4] = '0;
  assign err_fatal_chain[4] = 1'b0;
  assign err_proto_chain[4] = 1'b0;

  // --------------------------------------------------------------------------
  // Bank-side nets
  // --------------------------------------------------------------------------
  logic [NUM_BANKS-1:0]        bank_req_valid;
  logic [3:0][51:0]            bank_req;
  logic [NUM_BANKS-1:0]        bank_rsp_valid;
  logic [NUM_BANKS-1:0][47:0]  bank_rsp_data;
  logic [NUM_BANKS-1:0]        bank_init_done;
  logic [NUM_BANKS-1:0]        bank_snp_valid;
  logic [NUM_BANKS-1:0][70:0]  bank_snp;
  logic [NUM_BANKS-1:0]        bank_snp_credit;
  logic [NUM_BANKS-1:0]        bank_mrsp_valid;
  logic [3:0][12:0]            bank_mrsp;
  logic [3:0][255:0]           bank_mrsp_data;
  logic [NUM_BANKS-1:0]        bank_dlb_low;
  logic [NUM_BANKS-1:0]        bank_wb_req;
  logic [NUM_BANKS-1:0]        bank_wb_grant;
  logic [NUM_BANKS-1:0]        bank_wb_valid;
  logic [NUM_BANKS-1:0][38:0]  bank_wb_hdr;
  logic [NUM_BANKS-1:0][255:0] bank_wb_data;
  logic [NUM_BANKS-1:0]        bank_wb_done;
  logic [NUM_BANKS-1:0]        bank_csr_valid;
  logic [3:0]                  bank_csr_write;
  logic [3:0][3:0]             bank_csr_addr;
  logic [3:0][31:0]            bank_csr_wdata;
  logic [NUM_BANKS-1:0]        bank_csr_ready;
  logic [NUM_BANKS-1:0][31:0]  bank_csr_rdata;
  logic [NUM_BANKS-1:0]        bank_err_fatal;
  logic [NUM_BANKS-1:0]        bank_err_proto;
  logic [NUM_BANKS-1:0][3:0]   bank_scan_out;

  // --------------------------------------------------------------------------
  // Front end
  // --------------------------------------------------------------------------
  sf_front u_front (
    .clk               (clk),
    .rst_n             (rst_n),
    .rst_core_n        (rst_core_n),
    .slice_id          (slice_id),
    .tp_req_valid      (tp_req_valid),
    .tp_req_data       (tp_req_data),
    .tp_req_credit     (tp_req_credit),
    .tp_rsp_valid      (tp_rsp_valid),
    .tp_rsp_data       (tp_rsp_data),
    .req_valid         (req_valid),
    .req               (req),
    .init_done         (init_done),
    .rsp_valid         (rsp_valid_chain[0]),
    .rsp_data          (rsp_data_chain[0]),
    .err_fatal         (err_fatal_chain[0]),
    .err_proto         (err_proto_chain[0]),
    .irq_clear         (irq_clear),
    .irq_status        (irq_status),
    .ecc_corrected     (ecc_corrected),
    .ecc_uncorrectable (ecc_uncorrectable),
    .malformed_count   (malformed_count),
    .ecc_log           (ecc_log)
  );

  // --------------------------------------------------------------------------
  // Register slave
  // --------------------------------------------------------------------------
  sf_csr u_csr (
    .clk               (clk),
    .rst_early_n       (rst_early_n),
    .rst_core_n        (rst_core_n),
    .bank_rst_n        (station_rst_n),
    .axi_clk           (axi_clk),
    .rst_axi_n         (rst_axi_n),
    .rst_axi_sync_n    (rst_axi_sync_n),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awaddr        (axi_awaddr),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_bresp         (axi_bresp),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_araddr        (axi_araddr),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .axi_irq           (axi_irq),
    .irq_status        (irq_status),
    .ecc_corrected     (ecc_corrected),
    .ecc_uncorrectable (ecc_uncorrectable),
    .malformed_count   (malformed_count),
    .ecc_log           (ecc_log),
    .irq_clear         (irq_clear),
    .csr_valid         (csr_valid),
    .csr_write         (csr_write),
    .csr_addr          (csr_addr),
    .csr_wdata         (csr_wdata),
    .csr_ready         (csr_ready_chain[0]),
    .csr_rdata         (csr_rdata_chain[0])
  );

  // --------------------------------------------------------------------------
  // Snoop arbiter, mesh responses and writeback gather at the spine centre
  // --------------------------------------------------------------------------
  sf_snp_arb u_snp_arb (
    .clk             (clk),
    .rst_n           (rst_n),
    .rst_core_n      (rst_core_n),
    .slice_id        (slice_id),
    .snp_count       (snp_count),
    .snp_grant       (snp_grant),
    .snp_west        (snp_from_west),
    .snp_east        (snp_from_east),
    .mesh_snp_valid  (mesh_snp_valid),
    .mesh_snp_data   (mesh_snp_data),
    .mesh_snp_credit (mesh_snp_credit)
  );

  sf_mrsp u_mrsp (
    .clk             (clk),
    .rst_n           (rst_n),
    .rst_core_n      (rst_core_n),
    .mesh_rsp_valid  (mesh_rsp_valid),
    .mesh_rsp_hdr    (mesh_rsp_hdr),
    .mesh_rsp_data   (mesh_rsp_data),
    .mesh_rsp_credit (mesh_rsp_credit),
    .mrsp_valid      (mrsp_valid),
    .mrsp            (mrsp),
    .mrsp_data       (mrsp_data),
    .dlb_low         (dlb_low_west | dlb_low_east)
  );

  sf_wb_gather u_wb_gather (
    .clk           (clk),
    .rst_n         (rst_n),
    .rst_core_n    (rst_core_n),
    .slice_id      (slice_id),
    .wb_req        (wb_req),
    .wb_grant      (wb_grant),
    .wb_done       (wb_done),
    .wb_valid_west (wb_valid_west),
    .wb_hdr_west   (wb_hdr_west),
    .wb_data_west  (wb_data_west),
    .wb_valid_east (wb_valid_east),
    .wb_hdr_east   (wb_hdr_east),
    .wb_data_east  (wb_data_east),
    .ha_wb_valid   (ha_wb_valid),
    .ha_wb_hdr     (ha_wb_hdr),
    .ha_wb_data    (ha_wb_data),
    .ha_wb_ready   (ha_wb_ready)
  );

  // --------------------------------------------------------------------------
  // Spine stations, west to east; station s serves banks s and s+4
  // --------------------------------------------------------------------------
  sf_station u_station0 (
    .clk             (clk),
    .rst_core_n      (rst_core_n),
    .bank_rst_n      (station_rst_n[0]),
    .req_valid       ({req_valid[4], req_valid[0]}),
    .req             (req),
    .bank_req_valid  ({bank_req_valid[4], bank_req_valid[0]}),
    .bank_req        (bank_req[0]),
    .bank_rsp_valid  ({bank_rsp_valid[4], bank_rsp_valid[0]}),
    .bank_rsp_data   ({bank_rsp_data[4], bank_rsp_data[0]}),
    .rsp_valid_in    (rsp_valid_chain[1]),
    .rsp_data_in     (rsp_data_chain[1]),
    .rsp_valid_out   (rsp_valid_chain[0]),
    .rsp_data_out    (rsp_data_chain[0]),
    .bank_init_done  ({bank_init_done[4], bank_init_done[0]}),
    .init_done       ({init_done[4], init_done[0]}),
    .bank_snp_valid  ({bank_snp_valid[4], bank_snp_valid[0]}),
    .bank_snp        ({bank_snp[4], bank_snp[0]}),
    .bank_snp_credit ({bank_snp_credit[4], bank_snp_credit[0]}),
    .snp_count       ({snp_count[4], snp_count[0]}),
    .snp_grant       ({snp_grant[4], snp_grant[0]}),
    .snp_in          ('0),
    .snp_out         (snp_s0_s1),
    .mrsp_valid      ({mrsp_valid[4], mrsp_valid[0]}),
    .mrsp            (mrsp),
    .mrsp_data       (mrsp_data),
    .bank_mrsp_valid ({bank_mrsp_valid[4], bank_mrsp_valid[0]}),
    .bank_mrsp       (bank_mrsp[0]),
    .bank_mrsp_data  (bank_mrsp_data[0]),
    .bank_dlb_low    ({bank_dlb_low[4], bank_dlb_low[0]}),
    .dlb_low_in      (1'b0),
    .dlb_low_out     (dlb_low_s0_s1),
    .bank_wb_req     ({bank_wb_req[4], bank_wb_req[0]}),
    .wb_req          ({wb_req[4], wb_req[0]}),
    .wb_grant        ({wb_grant[4], wb_grant[0]}),
    .wb_done         ({wb_done[4], wb_done[0]}),
    .bank_wb_grant   ({bank_wb_grant[4], bank_wb_grant[0]}),
    .bank_wb_done    ({bank_wb_done[4], bank_wb_done[0]}),
    .bank_wb_valid   ({bank_wb_valid[4], bank_wb_valid[0]}),
    .bank_wb_hdr     ({bank_wb_hdr[4], bank_wb_hdr[0]}),
    .bank_wb_data    ({bank_wb_data[4], bank_wb_data[0]}),
    .wb_valid_in     (1'b0),
    .wb_hdr_in       ('0),
    .wb_data_in      ('0),
    .wb_valid_out    (wb_valid_s0_s1),
    .wb_hdr_out      (wb_hdr_s0_s1),
    .wb_data_out     (wb_data_s0_s1),
    .csr_valid       ({csr_valid[4], csr_valid[0]}),
    .csr_write       (csr_write),
    .csr_addr        (csr_addr),
    .csr_wdata       (csr_wdata),
    .bank_csr_valid  ({bank_csr_valid[4], bank_csr_valid[0]}),
    .bank_csr_write  (bank_csr_write[0]),
    .bank_csr_addr   (bank_csr_addr[0]),
    .bank_csr_wdata  (bank_csr_wdata[0]),
    .bank_csr_ready  ({bank_csr_ready[4], bank_csr_ready[0]}),
    .bank_csr_rdata  ({bank_csr_rdata[4], bank_csr_rdata[0]}),
    .csr_ready_in    (csr_ready_chain[1]),
    .csr_rdata_in    (csr_rdata_chain[1]),
    .csr_ready_out   (csr_ready_chain[0]),
    .csr_rdata_out   (csr_rdata_chain[0]),
    .bank_err_fatal  ({bank_err_fatal[4], bank_err_fatal[0]}),
    .bank_err_proto  ({bank_err_proto[4], bank_err_proto[0]}),
    .err_fatal_in    (err_fatal_chain[1]),
    .err_proto_in    (err_proto_chain[1]),
    .err_fatal_out   (err_fatal_chain[0]),
    .err_proto_out   (err_proto_chain[0])
  );

  sf_station u_station1 (
    .clk             (clk),
    .rst_core_n      (rst_core_n),
    .bank_rst_n      (station_rst_n[1]),
    .req_valid       ({req_valid[5], req_valid[1]}),
    .req             (req),
    .bank_req_valid  ({bank_req_valid[5], bank_req_valid[1]}),
    .bank_req        (bank_req[1]),
    .bank_rsp_valid  ({bank_rsp_valid[5], bank_rsp_valid[1]}),
    .bank_rsp_data   ({bank_rsp_data[5], bank_rsp_data[1]}),
    .rsp_valid_in    (rsp_valid_chain[2]),
    .rsp_data_in     (rsp_data_chain[2]),
    .rsp_valid_out   (rsp_valid_chain[1]),
    .rsp_data_out    (rsp_data_chain[1]),
    .bank_init_done  ({bank_init_done[5], bank_init_done[1]}),
    .init_done       ({init_done[5], init_done[1]}),
    .bank_snp_valid  ({bank_snp_valid[5], bank_snp_valid[1]}),
    .bank_snp        ({bank_snp[5], bank_snp[1]}),
    .bank_snp_credit ({bank_snp_credit[5], bank_snp_credit[1]}),
    .snp_count       ({snp_count[5], snp_count[1]}),
    .snp_grant       ({snp_grant[5], snp_grant[1]}),
    .snp_in          (snp_s0_s1),
    .snp_out         (snp_from_west),
    .mrsp_valid      ({mrsp_valid[5], mrsp_valid[1]}),
    .mrsp            (mrsp),
    .mrsp_data       (mrsp_data),
    .bank_mrsp_valid ({bank_mrsp_valid[5], bank_mrsp_valid[1]}),
    .bank_mrsp       (bank_mrsp[1]),
    .bank_mrsp_data  (bank_mrsp_data[1]),
    .bank_dlb_low    ({bank_dlb_low[5], bank_dlb_low[1]}),
    .dlb_low_in      (dlb_low_s0_s1),
    .dlb_low_out     (dlb_low_west),
    .bank_wb_req     ({bank_wb_req[5], bank_wb_req[1]}),
    .wb_req          ({wb_req[5], wb_req[1]}),
    .wb_grant        ({wb_grant[5], wb_grant[1]}),
    .wb_done         ({wb_done[5], wb_done[1]}),
    .bank_wb_grant   ({bank_wb_grant[5], bank_wb_grant[1]}),
    .bank_wb_done    ({bank_wb_done[5], bank_wb_done[1]}),
    .bank_wb_valid   ({bank_wb_valid[5], bank_wb_valid[1]}),
    .bank_wb_hdr     ({bank_wb_hdr[5], bank_wb_hdr[1]}),
    .bank_wb_data    ({bank_wb_data[5], bank_wb_data[1]}),
    .wb_valid_in     (wb_valid_s0_s1),
    .wb_hdr_in       (wb_hdr_s0_s1),
    .wb_data_in      (wb_data_s0_s1),
    .wb_valid_out    (wb_valid_west),
    .wb_hdr_out      (wb_hdr_west),
    .wb_data_out     (wb_data_west),
    .csr_valid       ({csr_valid[5], csr_valid[1]}),
    .csr_write       (csr_write),
    .csr_addr        (csr_addr),
    .csr_wdata       (csr_wdata),
    .bank_csr_valid  ({bank_csr_valid[5], bank_csr_valid[1]}),
    .bank_csr_write  (bank_csr_write[1]),
    .bank_csr_addr   (bank_csr_addr[1]),
    .bank_csr_wdata  (bank_csr_wdata[1]),
    .bank_csr_ready  ({bank_csr_ready[5], bank_csr_ready[1]}),
    .bank_csr_rdata  ({bank_csr_rdata[5], bank_csr_rdata[1]}),
    .csr_ready_in    (csr_ready_chain[2]),
    .csr_rdata_in    (csr_rdata_chain[2]),
    .csr_ready_out   (csr_ready_chain[1]),
    .csr_rdata_out   (csr_rdata_chain[1]),
    .bank_err_fatal  ({bank_err_fatal[5], bank_err_fatal[1]}),
    .bank_err_proto  ({bank_err_proto[5], bank_err_proto[1]}),
    .err_fatal_in    (err_fatal_chain[2]),
    .err_proto_in    (err_proto_chain[2]),
    .err_fatal_out   (err_fatal_chain[1]),
    .err_proto_out   (err_proto_chain[1])
  );

  sf_station u_station2 (
    .clk             (clk),
    .rst_core_n      (rst_core_n),
    .bank_rst_n      (station_rst_n[2]),
    .req_valid       ({req_valid[6], req_valid[2]}),
    .req             (req),
    .bank_req_valid  ({bank_req_valid[6], bank_req_valid[2]}),
    .bank_req        (bank_req[2]),
    .bank_rsp_valid  ({bank_rsp_valid[6], bank_rsp_valid[2]}),
    .bank_rsp_data   ({bank_rsp_data[6], bank_rsp_data[2]}),
    .rsp_valid_in    (rsp_valid_chain[3]),
    .rsp_data_in     (rsp_data_chain[3]),
    .rsp_valid_out   (rsp_valid_chain[2]),
    .rsp_data_out    (rsp_data_chain[2]),
    .bank_init_done  ({bank_init_done[6], bank_init_done[2]}),
    .init_done       ({init_done[6], init_done[2]}),
    .bank_snp_valid  ({bank_snp_valid[6], bank_snp_valid[2]}),
    .bank_snp        ({bank_snp[6], bank_snp[2]}),
    .bank_snp_credit ({bank_snp_credit[6], bank_snp_credit[2]}),
    .snp_count       ({snp_count[6], snp_count[2]}),
    .snp_grant       ({snp_grant[6], snp_grant[2]}),
    .snp_in          (snp_s3_s2),
    .snp_out         (snp_from_east),
    .mrsp_valid      ({mrsp_valid[6], mrsp_valid[2]}),
    .mrsp            (mrsp),
    .mrsp_data       (mrsp_data),
    .bank_mrsp_valid ({bank_mrsp_valid[6], bank_mrsp_valid[2]}),
    .bank_mrsp       (bank_mrsp[2]),
    .bank_mrsp_data  (bank_mrsp_data[2]),
    .bank_dlb_low    ({bank_dlb_low[6], bank_dlb_low[2]}),
    .dlb_low_in      (dlb_low_s3_s2),
    .dlb_low_out     (dlb_low_east),
    .bank_wb_req     ({bank_wb_req[6], bank_wb_req[2]}),
    .wb_req          ({wb_req[6], wb_req[2]}),
    .wb_grant        ({wb_grant[6], wb_grant[2]}),
    .wb_done         ({wb_done[6], wb_done[2]}),
    .bank_wb_grant   ({bank_wb_grant[6], bank_wb_grant[2]}),
    .bank_wb_done    ({bank_wb_done[6], bank_wb_done[2]}),
    .bank_wb_valid   ({bank_wb_valid[6], bank_wb_valid[2]}),
    .bank_wb_hdr     ({bank_wb_hdr[6], bank_wb_hdr[2]}),
    .bank_wb_data    ({bank_wb_data[6], bank_wb_data[2]}),
    .wb_valid_in     (wb_valid_s3_s2),
    .wb_hdr_in       (wb_hdr_s3_s2),
    .wb_data_in      (wb_data_s3_s2),
    .wb_valid_out    (wb_valid_east),
    .wb_hdr_out      (wb_hdr_east),
    .wb_data_out     (wb_data_east),
    .csr_valid       ({csr_valid[6], csr_valid[2]}),
    .csr_write       (csr_write),
    .csr_addr        (csr_addr),
    .csr_wdata       (csr_wdata),
    .bank_csr_valid  ({bank_csr_valid[6], bank_csr_valid[2]}),
    .bank_csr_write  (bank_csr_write[2]),
    .bank_csr_addr   (bank_csr_addr[2]),
    .bank_csr_wdata  (bank_csr_wdata[2]),
    .bank_csr_ready  ({bank_csr_ready[6], bank_csr_ready[2]}),
    .bank_csr_rdata  ({bank_csr_rdata[6], bank_csr_rdata[2]}),
    .csr_ready_in    (csr_ready_chain[3]),
    .csr_rdata_in    (csr_rdata_chain[3]),
    .csr_ready_out   (csr_ready_chain[2]),
    .csr_rdata_out   (csr_rdata_chain[2]),
    .bank_err_fatal  ({bank_err_fatal[6], bank_err_fatal[2]}),
    .bank_err_proto  ({bank_err_proto[6], bank_err_proto[2]}),
    .err_fatal_in    (err_fatal_chain[3]),
    .err_proto_in    (err_proto_chain[3]),
    .err_fatal_out   (err_fatal_chain[2]),
    .err_proto_out   (err_proto_chain[2])
  );

  sf_station u_station3 (
    .clk             (clk),
    .rst_core_n      (rst_core_n),
    .bank_rst_n      (station_rst_n[3]),
    .req_valid       ({req_valid[7], req_valid[3]}),
    .req             (req),
    .bank_req_valid  ({bank_req_valid[7], bank_req_valid[3]}),
    .bank_req        (bank_req[3]),
    .bank_rsp_valid  ({bank_rsp_valid[7], bank_rsp_valid[3]}),
    .bank_rsp_data   ({bank_rsp_data[7], bank_rsp_data[3]}),
    .rsp_valid_in    (rsp_valid_chain[4]),
    .rsp_data_in     (rsp_data_chain[4]),
    .rsp_valid_out   (rsp_valid_chain[3]),
    .rsp_data_out    (rsp_data_chain[3]),
    .bank_init_done  ({bank_init_done[7], bank_init_done[3]}),
    .init_done       ({init_done[7], init_done[3]}),
    .bank_snp_valid  ({bank_snp_valid[7], bank_snp_valid[3]}),
    .bank_snp        ({bank_snp[7], bank_snp[3]}),
    .bank_snp_credit ({bank_snp_credit[7], bank_snp_credit[3]}),
    .snp_count       ({snp_count[7], snp_count[3]}),
    .snp_grant       ({snp_grant[7], snp_grant[3]}),
    .snp_in          ('0),
    .snp_out         (snp_s3_s2),
    .mrsp_valid      ({mrsp_valid[7], mrsp_valid[3]}),
    .mrsp            (mrsp),
    .mrsp_data       (mrsp_data),
    .bank_mrsp_valid ({bank_mrsp_valid[7], bank_mrsp_valid[3]}),
    .bank_mrsp       (bank_mrsp[3]),
    .bank_mrsp_data  (bank_mrsp_data[3]),
    .bank_dlb_low    ({bank_dlb_low[7], bank_dlb_low[3]}),
    .dlb_low_in      (1'b0),
    .dlb_low_out     (dlb_low_s3_s2),
    .bank_wb_req     ({bank_wb_req[7], bank_wb_req[3]}),
    .wb_req          ({wb_req[7], wb_req[3]}),
    .wb_grant        ({wb_grant[7], wb_grant[3]}),
    .wb_done         ({wb_done[7], wb_done[3]}),
    .bank_wb_grant   ({bank_wb_grant[7], bank_wb_grant[3]}),
    .bank_wb_done    ({bank_wb_done[7], bank_wb_done[3]}),
    .bank_wb_valid   ({bank_wb_valid[7], bank_wb_valid[3]}),
    .bank_wb_hdr     ({bank_wb_hdr[7], bank_wb_hdr[3]}),
    .bank_wb_data    ({bank_wb_data[7], bank_wb_data[3]}),
    .wb_valid_in     (1'b0),
    .wb_hdr_in       ('0),
    .wb_data_in      ('0),
    .wb_valid_out    (wb_valid_s3_s2),
    .wb_hdr_out      (wb_hdr_s3_s2),
    .wb_data_out     (wb_data_s3_s2),
    .csr_valid       ({csr_valid[7], csr_valid[3]}),
    .csr_write       (csr_write),
    .csr_addr        (csr_addr),
    .csr_wdata       (csr_wdata),
    .bank_csr_valid  ({bank_csr_valid[7], bank_csr_valid[3]}),
    .bank_csr_write  (bank_csr_write[3]),
    .bank_csr_addr   (bank_csr_addr[3]),
    .bank_csr_wdata  (bank_csr_wdata[3]),
    .bank_csr_ready  ({bank_csr_ready[7], bank_csr_ready[3]}),
    .bank_csr_rdata  ({bank_csr_rdata[7], bank_csr_rdata[3]}),
    .csr_ready_in    (csr_ready_chain[4]),
    .csr_rdata_in    (csr_rdata_chain[4]),
    .csr_ready_out   (csr_ready_chain[3]),
    .csr_rdata_out   (csr_rdata_chain[3]),
    .bank_err_fatal  ({bank_err_fatal[7], bank_err_fatal[3]}),
    .bank_err_proto  ({bank_err_proto[7], bank_err_proto[3]}),
    .err_fatal_in    (err_fatal_chain[4]),
    .err_proto_in    (err_proto_chain[4]),
    .err_fatal_out   (err_fatal_chain[3]),
    .err_proto_out   (err_proto_chain[3])
  );

  // --------------------------------------------------------------------------
  // Banks, upper row 0 to 3 and lower row 4 to 7, west to east
  // --------------------------------------------------------------------------
  sf_bank u_bank0 (
    .clk        (clk),
    .rst_n      (station_rst_n[0]),
    .req_valid  (bank_req_valid[0]),
    .req        (bank_req[0]),
    .rsp_valid  (bank_rsp_valid[0]),
    .rsp_data   (bank_rsp_data[0]),
    .init_done  (bank_init_done[0]),
    .snp_valid  (bank_snp_valid[0]),
    .snp        (bank_snp[0]),
    .snp_credit (bank_snp_credit[0]),
    .mrsp_valid (bank_mrsp_valid[0]),
    .mrsp       (bank_mrsp[0]),
    .mrsp_data  (bank_mrsp_data[0]),
    .dlb_low    (bank_dlb_low[0]),
    .wb_req     (bank_wb_req[0]),
    .wb_grant   (bank_wb_grant[0]),
    .wb_valid   (bank_wb_valid[0]),
    .wb_hdr     (bank_wb_hdr[0]),
    .wb_data    (bank_wb_data[0]),
    .wb_done    (bank_wb_done[0]),
    .csr_valid  (bank_csr_valid[0]),
    .csr_write  (bank_csr_write[0]),
    .csr_addr   (bank_csr_addr[0]),
    .csr_wdata  (bank_csr_wdata[0]),
    .csr_ready  (bank_csr_ready[0]),
    .csr_rdata  (bank_csr_rdata[0]),
    .err_fatal  (bank_err_fatal[0]),
    .err_proto  (bank_err_proto[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:0]),
    .scan_out   (bank_scan_out[0])
  );

  sf_bank u_bank1 (
    .clk        (clk),
    .rst_n      (station_rst_n[1]),
    .req_valid  (bank_req_valid[1]),
    .req        (bank_req[1]),
    .rsp_valid  (bank_rsp_valid[1]),
    .rsp_data   (bank_rsp_data[1]),
    .init_done  (bank_init_done[1]),
    .snp_valid  (bank_snp_valid[1]),
    .snp        (bank_snp[1]),
    .snp_credit (bank_snp_credit[1]),
    .mrsp_valid (bank_mrsp_valid[1]),
    .mrsp       (bank_mrsp[1]),
    .mrsp_data  (bank_mrsp_data[1]),
    .dlb_low    (bank_dlb_low[1]),
    .wb_req     (bank_wb_req[1]),
    .wb_grant   (bank_wb_grant[1]),
    .wb_valid   (bank_wb_valid[1]),
    .wb_hdr     (bank_wb_hdr[1]),
    .wb_data    (bank_wb_data[1]),
    .wb_done    (bank_wb_done[1]),
    .csr_valid  (bank_csr_valid[1]),
    .csr_write  (bank_csr_write[1]),
    .csr_addr   (bank_csr_addr[1]),
    .csr_wdata  (bank_csr_wdata[1]),
    .csr_ready  (bank_csr_ready[1]),
    .csr_rdata  (bank_csr_rdata[1]),
    .err_fatal  (bank_err_fatal[1]),
    .err_proto  (bank_err_proto[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4]),
    .scan_out   (bank_scan_out[1])
  );

  sf_bank u_bank2 (
    .clk        (clk),
    .rst_n      (station_rst_n[2]),
    .req_valid  (bank_req_valid[2]),
    .req        (bank_req[2]),
    .rsp_valid  (bank_rsp_valid[2]),
    .rsp_data   (bank_rsp_data[2]),
    .init_done  (bank_init_done[2]),
    .snp_valid  (bank_snp_valid[2]),
    .snp        (bank_snp[2]),
    .snp_credit (bank_snp_credit[2]),
    .mrsp_valid (bank_mrsp_valid[2]),
    .mrsp       (bank_mrsp[2]),
    .mrsp_data  (bank_mrsp_data[2]),
    .dlb_low    (bank_dlb_low[2]),
    .wb_req     (bank_wb_req[2]),
    .wb_grant   (bank_wb_grant[2]),
    .wb_valid   (bank_wb_valid[2]),
    .wb_hdr     (bank_wb_hdr[2]),
    .wb_data    (bank_wb_data[2]),
    .wb_done    (bank_wb_done[2]),
    .csr_valid  (bank_csr_valid[2]),
    .csr_write  (bank_csr_write[2]),
    .csr_addr   (bank_csr_addr[2]),
    .csr_wdata  (bank_csr_wdata[2]),
    .csr_ready  (bank_csr_ready[2]),
    .csr_rdata  (bank_csr_rdata[2]),
    .err_fatal  (bank_err_fatal[2]),
    .err_proto  (bank_err_proto[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8]),
    .scan_out   (bank_scan_out[2])
  );

  sf_bank u_bank3 (
    .clk        (clk),
    .rst_n      (station_rst_n[3]),
    .req_valid  (bank_req_valid[3]),
    .req        (bank_req[3]),
    .rsp_valid  (bank_rsp_valid[3]),
    .rsp_data   (bank_rsp_data[3]),
    .init_done  (bank_init_done[3]),
    .snp_valid  (bank_snp_valid[3]),
    .snp        (bank_snp[3]),
    .snp_credit (bank_snp_credit[3]),
    .mrsp_valid (bank_mrsp_valid[3]),
    .mrsp       (bank_mrsp[3]),
    .mrsp_data  (bank_mrsp_data[3]),
    .dlb_low    (bank_dlb_low[3]),
    .wb_req     (bank_wb_req[3]),
    .wb_grant   (bank_wb_grant[3]),
    .wb_valid   (bank_wb_valid[3]),
    .wb_hdr     (bank_wb_hdr[3]),
    .wb_data    (bank_wb_data[3]),
    .wb_done    (bank_wb_done[3]),
    .csr_valid  (bank_csr_valid[3]),
    .csr_write  (bank_csr_write[3]),
    .csr_addr   (bank_csr_addr[3]),
    .csr_wdata  (bank_csr_wdata[3]),
    .csr_ready  (bank_csr_ready[3]),
    .csr_rdata  (bank_csr_rdata[3]),
    .err_fatal  (bank_err_fatal[3]),
    .err_proto  (bank_err_proto[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:12]),
    .scan_out   (bank_scan_out[3])
  );

  sf_bank u_bank4 (
    .clk        (clk),
    .rst_n      (station_rst_n[0]),
    .req_valid  (bank_req_valid[4]),
    .req        (bank_req[0]),
    .rsp_valid  (bank_rsp_valid[4]),
    .rsp_data   (bank_rsp_data[4]),
    .init_done  (bank_init_done[4]),
    .snp_valid  (bank_snp_valid[4]),
    .snp        (bank_snp[4]),
    .snp_credit (bank_snp_credit[4]),
    .mrsp_valid (bank_mrsp_valid[4]),
    .mrsp       (bank_mrsp[0]),
    .mrsp_data  (bank_mrsp_data[0]),
    .dlb_low    (bank_dlb_low[4]),
    .wb_req     (bank_wb_req[4]),
    .wb_grant   (bank_wb_grant[4]),
    .wb_valid   (bank_wb_valid[4]),
    .wb_hdr     (bank_wb_hdr[4]),
    .wb_data    (bank_wb_data[4]),
    .wb_done    (bank_wb_done[4]),
    .csr_valid  (bank_csr_valid[4]),
    .csr_write  (bank_csr_write[0]),
    .csr_addr   (bank_csr_addr[0]),
    .csr_wdata  (bank_csr_wdata[0]),
    .csr_ready  (bank_csr_ready[4]),
    .csr_rdata  (bank_csr_rdata[4]),
    .err_fatal  (bank_err_fatal[4]),
    .err_proto  (bank_err_proto[4]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[19:16]),
    .scan_out   (bank_scan_out[4])
  );

  sf_bank u_bank5 (
    .clk        (clk),
    .rst_n      (station_rst_n[1]),
    .req_valid  (bank_req_valid[5]),
    .req        (bank_req[1]),
    .rsp_valid  (bank_rsp_valid[5]),
    .rsp_data   (bank_rsp_data[5]),
    .init_done  (bank_init_done[5]),
    .snp_valid  (bank_snp_valid[5]),
    .snp        (bank_snp[5]),
    .snp_credit (bank_snp_credit[5]),
    .mrsp_valid (bank_mrsp_valid[5]),
    .mrsp       (bank_mrsp[1]),
    .mrsp_data  (bank_mrsp_data[1]),
    .dlb_low    (bank_dlb_low[5]),
    .wb_req     (bank_wb_req[5]),
    .wb_grant   (bank_wb_grant[5]),
    .wb_valid   (bank_wb_valid[5]),
    .wb_hdr     (bank_wb_hdr[5]),
    .wb_data    (bank_wb_data[5]),
    .wb_done    (bank_wb_done[5]),
    .csr_valid  (bank_csr_valid[5]),
    .csr_write  (bank_csr_write[1]),
    .csr_addr   (bank_csr_addr[1]),
    .csr_wdata  (bank_csr_wdata[1]),
    .csr_ready  (bank_csr_ready[5]),
    .csr_rdata  (bank_csr_rdata[5]),
    .err_fatal  (bank_err_fatal[5]),
    .err_proto  (bank_err_proto[5]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[23:20]),
    .scan_out   (bank_scan_out[5])
  );

  sf_bank u_bank6 (
    .clk        (clk),
    .rst_n      (station_rst_n[2]),
    .req_valid  (bank_req_valid[6]),
    .req        (bank_req[2]),
    .rsp_valid  (bank_rsp_valid[6]),
    .rsp_data   (bank_rsp_data[6]),
    .init_done  (bank_init_done[6]),
    .snp_valid  (bank_snp_valid[6]),
    .snp        (bank_snp[6]),
    .snp_credit (bank_snp_credit[6]),
    .mrsp_valid (bank_mrsp_valid[6]),
    .mrsp       (bank_mrsp[2]),
    .mrsp_data  (bank_mrsp_data[2]),
    .dlb_low    (bank_dlb_low[6]),
    .wb_req     (bank_wb_req[6]),
    .wb_grant   (bank_wb_grant[6]),
    .wb_valid   (bank_wb_valid[6]),
    .wb_hdr     (bank_wb_hdr[6]),
    .wb_data    (bank_wb_data[6]),
    .wb_done    (bank_wb_done[6]),
    .csr_valid  (bank_csr_valid[6]),
    .csr_write  (bank_csr_write[2]),
    .csr_addr   (bank_csr_addr[2]),
    .csr_wdata  (bank_csr_wdata[2]),
    .csr_ready  (bank_csr_ready[6]),
    .csr_rdata  (bank_csr_rdata[6]),
    .err_fatal  (bank_err_fatal[6]),
    .err_proto  (bank_err_proto[6]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[27:24]),
    .scan_out   (bank_scan_out[6])
  );

  sf_bank u_bank7 (
    .clk        (clk),
    .rst_n      (station_rst_n[3]),
    .req_valid  (bank_req_valid[7]),
    .req        (bank_req[3]),
    .rsp_valid  (bank_rsp_valid[7]),
    .rsp_data   (bank_rsp_data[7]),
    .init_done  (bank_init_done[7]),
    .snp_valid  (bank_snp_valid[7]),
    .snp        (bank_snp[7]),
    .snp_credit (bank_snp_credit[7]),
    .mrsp_valid (bank_mrsp_valid[7]),
    .mrsp       (bank_mrsp[3]),
    .mrsp_data  (bank_mrsp_data[3]),
    .dlb_low    (bank_dlb_low[7]),
    .wb_req     (bank_wb_req[7]),
    .wb_grant   (bank_wb_grant[7]),
    .wb_valid   (bank_wb_valid[7]),
    .wb_hdr     (bank_wb_hdr[7]),
    .wb_data    (bank_wb_data[7]),
    .wb_done    (bank_wb_done[7]),
    .csr_valid  (bank_csr_valid[7]),
    .csr_write  (bank_csr_write[3]),
    .csr_addr   (bank_csr_addr[3]),
    .csr_wdata  (bank_csr_wdata[3]),
    .csr_ready  (bank_csr_ready[7]),
    .csr_rdata  (bank_csr_rdata[7]),
    .err_fatal  (bank_err_fatal[7]),
    .err_proto  (bank_err_proto[7]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[31:28]),
    .scan_out   (bank_scan_out[7])
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------
  assign scan_out = {4'd0, bank_scan_out};

endmodule
