// ============================================================================
// chachani_core.sv
// Switch core: port slices, spine, buffer, table and control
// ============================================================================

module chachani_core
  import chachani_pkg::*;
(
  input  logic [15:0] rmii_rxd,
  input  logic [7:0]  rmii_crs_dv,
  input  logic [7:0]  rmii_rx_er,
  output logic [15:0] rmii_txd,
  output logic [7:0]  rmii_tx_en,
  input  logic        clk_core,
  input  logic        clk_rmii,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        irq_n,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic             clk_core_free;
  logic             clk_rmii_free;
  logic             clk_spi;
  logic [PORTS-1:0] clk_port_core;
  logic [PORTS-1:0] clk_port_rmii;
  logic [PORTS-1:0] clk_rx_asm;
  logic [PORTS-1:0] clk_tx_rd;
  logic [BANKS-1:0] clk_bank;
  logic [WAYS-1:0]  clk_way;
  logic             clk_link;
  logic             clk_wr_arb;
  logic             clk_rd_arb;
  logic             clk_qm;
  logic             clk_cls;
  logic             clk_regs;
  logic             clk_mbist;

  logic             rst_core_n;
  logic             rst_datapath_n;
  logic             rst_rmii_n;
  logic             rst_spi_n;

  // Regional resets, one reset_stage each
  logic [PORTS-1:0] rst_port_core_n;
  logic [PORTS-1:0] rst_port_rmii_n;
  logic [PORTS-1:0] rst_rx_asm_n;
  logic [PORTS-1:0] rst_tx_rd_n;
  logic [BANKS-1:0] rst_bank_n;
  logic             rst_wr_arb_n;
  logic             rst_rd_arb_n;
  logic             rst_qm_n;
  logic             rst_cls_n;

  // Clock requests of the gated units
  logic [PORTS-1:0] port_core_request;
  logic [PORTS-1:0] port_rmii_request;
  logic [PORTS-1:0] rx_asm_request;
  logic [PORTS-1:0] tx_rd_request;
  logic [BANKS-1:0] bank_request;
  logic [WAYS-1:0]  way_request;
  logic             link_request;
  logic             wr_arb_request;
  logic             rd_arb_request;
  logic             qm_request;
  logic             cls_request;
  logic             regs_request;
  logic             mbist_request;

  // Transmit start crossing
  logic [PORTS-1:0] tx_start_toggle;
  logic [PORTS-1:0] tx_start_sync;
  logic [PORTS-1:0] tx_start_seen;

  // SPI handshake
  logic             spi_req_toggle;
  logic             spi_write;
  logic [15:0]      spi_addr;
  logic [31:0]      spi_wdata;
  logic             spi_ack_toggle;
  logic [31:0]      spi_rdata;
  logic             spi_refused;

  // Register bus from the handshake
  logic             bus_req;
  logic             bus_write;
  logic [15:0]      bus_addr;
  logic [31:0]      bus_wdata;
  logic             bus_ack;
  logic             bus_refused;
  logic [31:0]      bus_rdata;

  logic             bist_hold;

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Chains are stitched in the flow; chain k enters on rmii_rxd[2k]
  logic [PORTS-1:0] scan_in;
  logic [PORTS-1:0] scan_out;

  for (genvar chain = 0; chain < PORTS; chain++) begin : gen_scan_in
    assign scan_in[chain] = rmii_rxd[2*chain];
  end

  assign scan_out = '0;

  // Table, init, BIST and status signals
  logic                  tbl_req;
  logic                  tbl_write;
  logic                  tbl_way;
  logic [SET_BITS-1:0]   tbl_set;
  logic [63:0]           tbl_wdata;
  logic                  tbl_bad_parity;
  logic                  tbl_ack;
  logic [63:0]           tbl_rdata;
  logic                  parity_error;

  logic                  init_req;
  logic [SET_BITS-1:0]   init_set;
  logic                  init_grant;
  logic                  init_done;

  // BIST bus to every SRAM
  logic                  bist_mode;
  logic                  bist_enable;
  logic                  bist_write;
  logic                  bist_read;
  logic [8:0]            bist_address;
  logic [63:0]           bist_data;
  logic                  bist_compare;
  logic [63:0]           bist_expect;
  logic                  bist_clear;
  logic [BANKS-1:0]      bank_bist_fail;
  logic [WAYS-1:0]       way_bist_fail;
  logic                  link_bist_fail;

  logic [CELL_BITS:0]    free_cells;
  logic [CELL_BITS:0]    pd_reserve;
  logic                  bist_start;
  logic                  bist_running;
  logic                  bist_done;
  logic [10:0]           bist_result;
  logic                  frame_stop;

  // ==========================================================================
  // Port slices
  // ==========================================================================

  logic [PORTS-1:0]      slice_txd_even;
  logic [PORTS-1:0]      slice_txd_odd;
  logic [PORTS-1:0]      slice_tx_en;

  logic                  frame_accept;
  logic [PORTS-1:0]      frame_idle;

  // Receive byte streams to the assemblers
  logic [PORTS-1:0]      rx_valid;
  logic [PORTS-1:0][7:0] rx_data;
  logic [PORTS-1:0]      rx_sof;
  logic [PORTS-1:0]      rx_eof;
  logic [PORTS-1:0]      rx_bad;

  // Lookup requests
  logic [PORTS-1:0]                lk_req;
  logic [PORTS-1:0]                lk_trdp;
  logic [PORTS-1:0][KEY_BITS-1:0]  lk_key;
  logic [PORTS-1:0][SET_BITS-1:0]  lk_set0;
  logic [PORTS-1:0][SET_BITS-1:0]  lk_set1;
  logic [PORTS-1:0]                lk_grant;
  logic                            lookup_pending;

  // Decision bus
  logic                  dec_valid;
  logic [2:0]            dec_port;
  logic                  dec_hit;
  logic [PORTS-1:0]      dec_mask;
  logic                  dec_class;
  logic [1:0]            dec_queue;

  // Enqueue bus
  logic                  enq_valid;
  logic [PORTS-1:0]      enq_ports;
  logic                  enq_class;
  logic [1:0]            enq_queue;
  descriptor_t           enq_desc;
  logic [PORTS-1:0]      enq_wake;
  logic [PORTS-1:0]      pd_space;
  logic [PORTS-1:0][MSG_QUEUES-1:0] md_space;

  // Transmit streams from the readers
  logic [PORTS-1:0]      tx_start;
  descriptor_t [PORTS-1:0] tx_desc;
  logic [PORTS-1:0]      tx_resend;
  logic [PORTS-1:0]      tx_idle;
  logic [PORTS-1:0]      tx_valid;
  logic [PORTS-1:0][7:0] tx_data;
  logic [PORTS-1:0]      tx_last;
  logic [PORTS-1:0]      tx_bad;
  logic [PORTS-1:0]      tx_ready;

  logic [PORTS-1:0]      drop_event;
  logic [PORTS-1:0]      refuse_event;
  logic [PORTS-1:0]      port_enable;

  // Narrow register bus to the slices
  logic [PORTS-1:0]       reg_req;
  logic                   reg_write;
  logic [7:0]             reg_addr;
  logic [31:0]            reg_wdata;
  logic [PORTS-1:0]       reg_ack;
  logic [PORTS-1:0][31:0] reg_rdata;

  for (genvar port = 0; port < PORTS; port++) begin : u_port
    reset_stage u_core_reset (
      .clk         (clk_port_core[port]),
      .rst_n       (rst_datapath_n),
      .test_mode   (test_mode),
      .stage_rst_n (rst_port_core_n[port])
    );

    // The RMII stage runs on the free RMII clock, as the capture flops beside
    // it do, so its release never waits for the port's RMII gate
    reset_stage u_rmii_reset (
      .clk         (clk_rmii_free),
      .rst_n       (rst_rmii_n),
      .test_mode   (test_mode),
      .stage_rst_n (rst_port_rmii_n[port])
    );

    port_slice u_slice (
      .clk_core        (clk_port_core[port]),
      .clk_rmii        (clk_port_rmii[port]),
      .clk_rmii_free   (clk_rmii_free),
      .rst_core_n      (rst_port_core_n[port]),
      .rst_rmii_n      (rst_port_rmii_n[port]),
      .test_mode       (test_mode),
      .rmii_rxd        (rmii_rxd[2*port+1:2*port]),
      .rmii_crs_dv     (rmii_crs_dv[port]),
      .rmii_rx_er      (rmii_rx_er[port]),
      .rmii_txd        ({slice_txd_odd[port], slice_txd_even[port]}),
      .rmii_tx_en      (slice_tx_en[port]),
      .core_request    (port_core_request[port]),
      .rmii_request    (port_rmii_request[port]),
      .frame_accept    (frame_accept),
      .frame_idle      (frame_idle[port]),
      .tx_start_toggle (tx_start_toggle[port]),
      .tx_start_sync   (tx_start_sync[port]),
      .tx_start_seen   (tx_start_seen[port]),
      .rx_valid        (rx_valid[port]),
      .rx_data         (rx_data[port]),
      .rx_sof          (rx_sof[port]),
      .rx_eof          (rx_eof[port]),
      .rx_bad          (rx_bad[port]),
      .lk_req          (lk_req[port]),
      .lk_trdp         (lk_trdp[port]),
      .lk_key          (lk_key[port]),
      .lk_set0         (lk_set0[port]),
      .lk_set1         (lk_set1[port]),
      .lk_grant        (lk_grant[port]),
      .lookup_pending  (lookup_pending),
      .enq_valid       (enq_valid & enq_ports[port]),
      .enq_class       (enq_class),
      .enq_queue       (enq_queue),
      .enq_desc        (enq_desc),
      .enq_wake        (enq_wake[port]),
      .pd_space        (pd_space[port]),
      .md_space        (md_space[port]),
      .tx_start        (tx_start[port]),
      .tx_desc         (tx_desc[port]),
      .tx_resend       (tx_resend[port]),
      .tx_idle         (tx_idle[port]),
      .tx_valid        (tx_valid[port]),
      .tx_data         (tx_data[port]),
      .tx_last         (tx_last[port]),
      .tx_bad          (tx_bad[port]),
      .tx_ready        (tx_ready[port]),
      .drop_event      (drop_event[port]),
      .refuse_event    (refuse_event[port]),
      .port_enable     (port_enable[port]),
      .reg_req         (reg_req[port]),
      .reg_write       (reg_write),
      .reg_addr        (reg_addr),
      .reg_wdata       (reg_wdata),
      .reg_ack         (reg_ack[port]),
      .reg_rdata       (reg_rdata[port])
    );
  end

  // Scan outputs share the even transmit pins in test mode
  for (genvar port = 0; port < PORTS; port++) begin : gen_txd
    assign rmii_txd[2*port]   = test_mode ? scan_out[port] : slice_txd_even[port];
    assign rmii_txd[2*port+1] = slice_txd_odd[port];
  end

  assign rmii_tx_en = slice_tx_en;

  // ==========================================================================
  // Spine: assemblers, readers, arbiters, buffer banks, queue manager
  // ==========================================================================

  // Assembler progress, seen by every reader for read-while-write
  logic [PORTS-1:0]                  wr_busy;
  logic [PORTS-1:0][CELL_BITS-1:0]   wr_head;
  logic [PORTS-1:0][LENGTH_BITS-1:0] wr_bytes;

  // Write bus requests
  logic [PORTS-1:0]                  wr_req;
  logic [PORTS-1:0][2:0]             wr_bank;
  logic [PORTS-1:0][CELL_BITS-1:0]   wr_row;
  logic [PORTS-1:0][63:0]            wr_data;
  logic [PORTS-1:0]                  wr_grant;

  // Read bus requests
  logic [PORTS-1:0]                  rd_req;
  logic [PORTS-1:0][2:0]             rd_bank;
  logic [PORTS-1:0][CELL_BITS-1:0]   rd_row;
  logic [PORTS-1:0]                  rd_grant;
  logic [PORTS-1:0]                  rd_valid;
  logic [63:0]                       rd_data;
  logic [BANKS-1:0]                  read_bank_next;

  // Bank buses
  logic [BANKS-1:0]                  bank_write;
  logic [CELL_BITS-1:0]              bank_write_row;
  logic [63:0]                       bank_write_data;
  logic [BANKS-1:0]                  bank_read;
  logic [CELL_BITS-1:0]              bank_read_row;
  logic [BANKS-1:0][63:0]            bank_data;

  // Cell allocation
  logic [PORTS-1:0]                  alloc_req;
  logic [PORTS-1:0]                  alloc_md;
  logic [PORTS-1:0]                  alloc_grant;
  logic [PORTS-1:0]                  alloc_refuse;
  logic [CELL_BITS-1:0]              alloc_cell;
  logic                              md_admit;

  // Link writes from the assemblers
  logic [PORTS-1:0]                  link_req;
  logic [PORTS-1:0][CELL_BITS-1:0]   link_cell;
  logic [PORTS-1:0][15:0]            link_data;
  logic [PORTS-1:0]                  link_grant;

  // Admission answers
  logic [PORTS-1:0]                  pd_admit_valid;
  logic [2:0]                        pd_admit_readers;
  logic [PORTS-1:0]                  md_enq_req;
  descriptor_t [PORTS-1:0]           md_enq_desc;
  logic [PORTS-1:0][PORTS-1:0]       md_enq_mask;
  logic [PORTS-1:0][1:0]             md_enq_queue;
  logic [PORTS-1:0][15:0]            md_enq_head_link;
  logic [PORTS-1:0]                  md_enq_grant;
  logic [2:0]                        md_enq_readers;

  // Frees of aborted frames
  logic [PORTS-1:0]                  free_close;
  logic [PORTS-1:0]                  free_req;
  logic [PORTS-1:0][CELL_BITS-1:0]   free_head;
  logic [PORTS-1:0][CELL_BITS-1:0]   free_tail;
  logic [PORTS-1:0]                  free_grant;

  // Link reads and releases from the readers
  logic [PORTS-1:0]                  next_req;
  logic [PORTS-1:0][CELL_BITS-1:0]   next_cell;
  logic [PORTS-1:0]                  next_grant;
  logic [PORTS-1:0]                  next_valid;
  logic [15:0]                       link_rdata;
  logic [PORTS-1:0]                  release_req;
  logic [PORTS-1:0][CELL_BITS-1:0]   release_head;
  logic [PORTS-1:0][CELL_BITS-1:0]   release_tail;
  logic [PORTS-1:0]                  release_grant;

  for (genvar port = 0; port < PORTS; port++) begin : u_rx_asm
    reset_stage u_reset (
      .clk         (clk_rx_asm[port]),
      .rst_n       (rst_datapath_n),
      .test_mode   (test_mode),
      .stage_rst_n (rst_rx_asm_n[port])
    );

    rx_assembler #(.PORT(port)) u_unit (
      .clk              (clk_rx_asm[port]),
      .rst_n            (rst_rx_asm_n[port]),
      .clock_request    (rx_asm_request[port]),
      .rx_valid         (rx_valid[port]),
      .rx_data          (rx_data[port]),
      .rx_sof           (rx_sof[port]),
      .rx_eof           (rx_eof[port]),
      .rx_bad           (rx_bad[port]),
      .dec_valid        (dec_valid),
      .dec_port         (dec_port),
      .dec_hit          (dec_hit),
      .dec_mask         (dec_mask),
      .dec_class        (dec_class),
      .dec_queue        (dec_queue),
      .wr_req           (wr_req[port]),
      .wr_bank          (wr_bank[port]),
      .wr_row           (wr_row[port]),
      .wr_data          (wr_data[port]),
      .wr_grant         (wr_grant[port]),
      .alloc_req        (alloc_req[port]),
      .alloc_md         (alloc_md[port]),
      .alloc_grant      (alloc_grant[port]),
      .alloc_refuse     (alloc_refuse[port]),
      .alloc_cell       (alloc_cell),
      .md_admit         (md_admit),
      .link_req         (link_req[port]),
      .link_cell        (link_cell[port]),
      .link_data        (link_data[port]),
      .link_grant       (link_grant[port]),
      .pd_admit_valid   (pd_admit_valid[port]),
      .pd_admit_readers (pd_admit_readers),
      .md_enq_req       (md_enq_req[port]),
      .md_enq_desc      (md_enq_desc[port]),
      .md_enq_mask      (md_enq_mask[port]),
      .md_enq_queue     (md_enq_queue[port]),
      .md_enq_head_link (md_enq_head_link[port]),
      .md_enq_grant     (md_enq_grant[port]),
      .md_enq_readers   (md_enq_readers),
      .free_close       (free_close[port]),
      .free_req         (free_req[port]),
      .free_head        (free_head[port]),
      .free_tail        (free_tail[port]),
      .free_grant       (free_grant[port]),
      .wr_busy          (wr_busy[port]),
      .wr_head          (wr_head[port]),
      .wr_bytes         (wr_bytes[port]),
      .drop_event       (drop_event[port])
    );
  end

  for (genvar port = 0; port < PORTS; port++) begin : u_tx_rd
    reset_stage u_reset (
      .clk         (clk_tx_rd[port]),
      .rst_n       (rst_datapath_n),
      .test_mode   (test_mode),
      .stage_rst_n (rst_tx_rd_n[port])
    );

    tx_reader #(.PORT(port)) u_unit (
      .clk           (clk_tx_rd[port]),
      .rst_n         (rst_tx_rd_n[port]),
      .clock_request (tx_rd_request[port]),
      .tx_start      (tx_start[port]),
      .tx_desc       (tx_desc[port]),
      .tx_resend     (tx_resend[port]),
      .tx_idle       (tx_idle[port]),
      .tx_valid      (tx_valid[port]),
      .tx_data       (tx_data[port]),
      .tx_last       (tx_last[port]),
      .tx_bad        (tx_bad[port]),
      .tx_ready      (tx_ready[port]),
      .wr_busy       (wr_busy),
      .wr_head       (wr_head),
      .wr_bytes      (wr_bytes),
      .rd_req        (rd_req[port]),
      .rd_bank       (rd_bank[port]),
      .rd_row        (rd_row[port]),
      .rd_grant      (rd_grant[port]),
      .rd_valid      (rd_valid[port]),
      .rd_data       (rd_data),
      .next_req      (next_req[port]),
      .next_cell     (next_cell[port]),
      .next_grant    (next_grant[port]),
      .next_valid    (next_valid[port]),
      .link_rdata    (link_rdata),
      .release_req   (release_req[port]),
      .release_head  (release_head[port]),
      .release_tail  (release_tail[port]),
      .release_grant (release_grant[port])
    );
  end

  reset_stage u_wr_arb_reset (
    .clk         (clk_wr_arb),
    .rst_n       (rst_datapath_n),
    .test_mode   (test_mode),
    .stage_rst_n (rst_wr_arb_n)
  );

  write_arbiter u_wr_arb (
    .clk              (clk_wr_arb),
    .rst_n            (rst_wr_arb_n),
    .clock_request    (wr_arb_request),
    .wr_req           (wr_req),
    .wr_bank          (wr_bank),
    .wr_row           (wr_row),
    .wr_data          (wr_data),
    .wr_grant         (wr_grant),
    .read_bank_next   (read_bank_next),
    .bank_write       (bank_write),
    .bank_write_row   (bank_write_row),
    .bank_write_data  (bank_write_data)
  );

  reset_stage u_rd_arb_reset (
    .clk         (clk_rd_arb),
    .rst_n       (rst_datapath_n),
    .test_mode   (test_mode),
    .stage_rst_n (rst_rd_arb_n)
  );

  read_arbiter u_rd_arb (
    .clk              (clk_rd_arb),
    .rst_n            (rst_rd_arb_n),
    .clock_request    (rd_arb_request),
    .rd_req           (rd_req),
    .rd_bank          (rd_bank),
    .rd_row           (rd_row),
    .rd_grant         (rd_grant),
    .read_bank_next   (read_bank_next),
    .bank_read        (bank_read),
    .bank_read_row    (bank_read_row),
    .bank_data        (bank_data),
    .rd_data          (rd_data),
    .rd_valid         (rd_valid)
  );

  for (genvar bank = 0; bank < BANKS; bank++) begin : u_bank
    reset_stage u_reset (
      .clk         (clk_bank[bank]),
      .rst_n       (rst_datapath_n),
      .test_mode   (test_mode),
      .stage_rst_n (rst_bank_n[bank])
    );

    buffer_bank u_unit (
      .clk           (clk_bank[bank]),
      .rst_n         (rst_bank_n[bank]),
      .rst_bist_n    (rst_core_n),
      .clock_request (bank_request[bank]),
      .write_en      (bank_write[bank]),
      .write_row     (bank_write_row),
      .write_data    (bank_write_data),
      .read_en       (bank_read[bank]),
      .read_row      (bank_read_row),
      .read_data     (bank_data[bank]),
      .bist_mode     (bist_mode),
      .bist_enable   (bist_enable),
      .bist_write    (bist_write),
      .bist_read     (bist_read),
      .bist_address  (bist_address),
      .bist_data     (bist_data),
      .bist_compare  (bist_compare),
      .bist_expect   (bist_expect),
      .bist_clear    (bist_clear),
      .bist_fail     (bank_bist_fail[bank])
    );
  end

  reset_stage u_qm_reset (
    .clk         (clk_qm),
    .rst_n       (rst_datapath_n),
    .test_mode   (test_mode),
    .stage_rst_n (rst_qm_n)
  );

  queue_manager u_qm (
    .clk              (clk_qm),
    .clk_link         (clk_link),
    .rst_n            (rst_qm_n),
    .rst_bist_n       (rst_core_n),
    .clock_request    (qm_request),
    .link_request     (link_request),
    .alloc_req        (alloc_req),
    .alloc_md         (alloc_md),
    .alloc_grant      (alloc_grant),
    .alloc_refuse     (alloc_refuse),
    .alloc_cell       (alloc_cell),
    .md_admit         (md_admit),
    .link_req         (link_req),
    .link_cell        (link_cell),
    .link_data        (link_data),
    .link_grant       (link_grant),
    .dec_valid        (dec_valid),
    .dec_port         (dec_port),
    .dec_hit          (dec_hit),
    .dec_mask         (dec_mask),
    .dec_class        (dec_class),
    .wr_head          (wr_head),
    .pd_admit_valid   (pd_admit_valid),
    .pd_admit_readers (pd_admit_readers),
    .md_enq_req       (md_enq_req),
    .md_enq_desc      (md_enq_desc),
    .md_enq_mask      (md_enq_mask),
    .md_enq_queue     (md_enq_queue),
    .md_enq_head_link (md_enq_head_link),
    .md_enq_grant     (md_enq_grant),
    .md_enq_readers   (md_enq_readers),
    .free_close       (free_close),
    .free_req         (free_req),
    .free_head        (free_head),
    .free_tail        (free_tail),
    .free_grant       (free_grant),
    .next_req         (next_req),
    .next_cell        (next_cell),
    .next_grant       (next_grant),
    .next_valid       (next_valid),
    .link_rdata       (link_rdata),
    .release_req      (release_req),
    .release_head     (release_head),
    .release_tail     (release_tail),
    .release_grant    (release_grant),
    .enq_valid        (enq_valid),
    .enq_ports        (enq_ports),
    .enq_class        (enq_class),
    .enq_queue        (enq_queue),
    .enq_desc         (enq_desc),
    .enq_wake         (enq_wake),
    .pd_space         (pd_space),
    .md_space         (md_space),
    .refuse_event     (refuse_event),
    .port_enable      (port_enable),
    .free_cells       (free_cells),
    .pd_reserve       (pd_reserve),
    .init_req         (init_req),
    .init_set         (init_set),
    .init_grant       (init_grant),
    .init_done        (init_done),
    .bist_mode        (bist_mode),
    .bist_enable      (bist_enable),
    .bist_write       (bist_write),
    .bist_read        (bist_read),
    .bist_address     (bist_address),
    .bist_data        (bist_data),
    .bist_compare     (bist_compare),
    .bist_expect      (bist_expect),
    .bist_clear       (bist_clear),
    .bist_fail        (link_bist_fail)
  );

  // ==========================================================================
  // Classifier
  // ==========================================================================

  reset_stage u_cls_reset (
    .clk         (clk_cls),
    .rst_n       (rst_datapath_n),
    .test_mode   (test_mode),
    .stage_rst_n (rst_cls_n)
  );

  classifier u_cls (
    .clk            (clk_cls),
    .clk_way        (clk_way),
    .rst_n          (rst_cls_n),
    .rst_bist_n     (rst_core_n),
    .clock_request  (cls_request),
    .way_request    (way_request),
    .lk_req         (lk_req),
    .lk_trdp        (lk_trdp),
    .lk_key         (lk_key),
    .lk_set0        (lk_set0),
    .lk_set1        (lk_set1),
    .lk_grant       (lk_grant),
    .lookup_pending (lookup_pending),
    .dec_valid      (dec_valid),
    .dec_port       (dec_port),
    .dec_hit        (dec_hit),
    .dec_mask       (dec_mask),
    .dec_class      (dec_class),
    .dec_queue      (dec_queue),
    .tbl_req        (tbl_req),
    .tbl_write      (tbl_write),
    .tbl_way        (tbl_way),
    .tbl_set        (tbl_set),
    .tbl_wdata      (tbl_wdata),
    .tbl_bad_parity (tbl_bad_parity),
    .tbl_ack        (tbl_ack),
    .tbl_rdata      (tbl_rdata),
    .parity_error   (parity_error),
    .init_req       (init_req),
    .init_set       (init_set),
    .init_grant     (init_grant),
    .init_done      (init_done),
    .bist_mode      (bist_mode),
    .bist_enable    (bist_enable),
    .bist_write     (bist_write),
    .bist_read      (bist_read),
    .bist_address   (bist_address),
    .bist_data      (bist_data),
    .bist_compare   (bist_compare),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_clear),
    .bist_fail      (way_bist_fail)
  );

  // ==========================================================================
  // Control: clocks and resets, registers, BIST, SPI
  // ==========================================================================

  // Registered, so that the RMII-side synchronizers of every slice see one
  // glitch-free flop rather than the AND of two core flops
  always_ff @(posedge clk_core_free or negedge rst_datapath_n) begin
    if (!rst_datapath_n) begin
      frame_accept <= 1'b0;
    end else begin
      frame_accept <= init_done & ~frame_stop;
    end
  end

  clock_reset u_clk (
    .clk_core_pad      (clk_core),
    .clk_rmii_pad      (clk_rmii),
    .spi_sclk_pad      (spi_sclk),
    .rst_n_pad         (rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .rmii_crs_dv       (rmii_crs_dv),
    .clk_core_free     (clk_core_free),
    .clk_rmii_free     (clk_rmii_free),
    .clk_spi           (clk_spi),
    .port_core_request (port_core_request),
    .port_rmii_request (port_rmii_request),
    .rx_asm_request    (rx_asm_request),
    .tx_rd_request     (tx_rd_request),
    .bank_request      (bank_request),
    .way_request       (way_request),
    .link_request      (link_request),
    .wr_arb_request    (wr_arb_request),
    .rd_arb_request    (rd_arb_request),
    .qm_request        (qm_request),
    .cls_request       (cls_request),
    .regs_request      (regs_request),
    .mbist_request     (mbist_request),
    .clk_port_core     (clk_port_core),
    .clk_port_rmii     (clk_port_rmii),
    .clk_rx_asm        (clk_rx_asm),
    .clk_tx_rd         (clk_tx_rd),
    .clk_bank          (clk_bank),
    .clk_way           (clk_way),
    .clk_link          (clk_link),
    .clk_wr_arb        (clk_wr_arb),
    .clk_rd_arb        (clk_rd_arb),
    .clk_qm            (clk_qm),
    .clk_cls           (clk_cls),
    .clk_regs          (clk_regs),
    .clk_mbist         (clk_mbist),
    .tx_start_toggle   (tx_start_toggle),
    .tx_start_seen     (tx_start_seen),
    .tx_start_sync     (tx_start_sync),
    .bist_hold         (bist_hold),
    .rst_core_n        (rst_core_n),
    .rst_datapath_n    (rst_datapath_n),
    .rst_rmii_n        (rst_rmii_n),
    .rst_spi_n         (rst_spi_n),
    .spi_req_toggle    (spi_req_toggle),
    .spi_write         (spi_write),
    .spi_addr          (spi_addr),
    .spi_wdata         (spi_wdata),
    .spi_ack_toggle    (spi_ack_toggle),
    .spi_rdata         (spi_rdata),
    .spi_refused       (spi_refused),
    .bus_req           (bus_req),
    .bus_write         (bus_write),
    .bus_addr          (bus_addr),
    .bus_wdata         (bus_wdata),
    .bus_ack           (bus_ack),
    .bus_refused       (bus_refused),
    .bus_rdata         (bus_rdata)
  );

  register_file u_regs (
    .clk            (clk_regs),
    .rst_n          (rst_core_n),
    .clock_request  (regs_request),
    .bus_req        (bus_req),
    .bus_write      (bus_write),
    .bus_addr       (bus_addr),
    .bus_wdata      (bus_wdata),
    .bus_ack        (bus_ack),
    .bus_refused    (bus_refused),
    .bus_rdata      (bus_rdata),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .tbl_req        (tbl_req),
    .tbl_write      (tbl_write),
    .tbl_way        (tbl_way),
    .tbl_set        (tbl_set),
    .tbl_wdata      (tbl_wdata),
    .tbl_bad_parity (tbl_bad_parity),
    .tbl_ack        (tbl_ack),
    .tbl_rdata      (tbl_rdata),
    .parity_error   (parity_error),
    .init_done      (init_done),
    .free_cells     (free_cells),
    .pd_reserve     (pd_reserve),
    .bist_start     (bist_start),
    .bist_running   (bist_running),
    .bist_done      (bist_done),
    .bist_result    (bist_result),
    .irq_n          (irq_n)
  );

  mbist_controller u_mbist (
    .clk           (clk_mbist),
    .rst_n         (rst_core_n),
    .clock_request (mbist_request),
    .bist_start    (bist_start),
    .frame_stop    (frame_stop),
    .frame_idle    (frame_idle),
    .bist_hold     (bist_hold),
    .init_done     (init_done),
    .bist_mode     (bist_mode),
    .bist_enable   (bist_enable),
    .bist_write    (bist_write),
    .bist_read     (bist_read),
    .bist_address  (bist_address),
    .bist_data     (bist_data),
    .bist_compare  (bist_compare),
    .bist_expect   (bist_expect),
    .bist_clear    (bist_clear),
    .bist_fail     ({link_bist_fail, way_bist_fail, bank_bist_fail}),
    .bist_running  (bist_running),
    .bist_done     (bist_done),
    .bist_result   (bist_result)
  );

  spi_slave u_spi (
    .clk            (clk_spi),
    .rst_n          (rst_spi_n),
    .test_mode      (test_mode),
    .spi_cs_n       (spi_cs_n),
    .spi_mosi       (spi_mosi),
    .spi_miso       (spi_miso),
    .spi_req_toggle (spi_req_toggle),
    .spi_write      (spi_write),
    .spi_addr       (spi_addr),
    .spi_wdata      (spi_wdata),
    .spi_ack_toggle (spi_ack_toggle),
    .spi_rdata      (spi_rdata),
    .spi_refused    (spi_refused)
  );

endmodule
