// ============================================================================
// chachani_tb.sv
// Self-checking testbench of the switch at its pins
// ============================================================================

`timescale 1ns/1ps

module chachani_tb;

  import frame_pkg::*;
  import scoreboard_pkg::*;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [15:0] REG_ID            = 16'h0000;
  localparam logic [15:0] REG_CONTROL       = 16'h0004;
  localparam logic [15:0] REG_STATUS        = 16'h0008;
  localparam logic [15:0] REG_FREE_CELLS    = 16'h000C;
  localparam logic [15:0] REG_PD_RESERVE    = 16'h0010;
  localparam logic [15:0] REG_IRQ_STATUS    = 16'h0014;
  localparam logic [15:0] REG_IRQ_ENABLE    = 16'h0018;
  localparam logic [15:0] REG_SOFT_RESET    = 16'h001C;
  localparam logic [15:0] REG_TABLE_LOW     = 16'h0020;
  localparam logic [15:0] REG_TABLE_HIGH    = 16'h0024;
  localparam logic [15:0] REG_TABLE_CTRL    = 16'h0028;
  localparam logic [15:0] REG_BIST_RESULT   = 16'h002C;
  localparam logic [15:0] REG_PARITY_ERRORS = 16'h0030;
  localparam logic [15:0] REG_UNUSED        = 16'h0040;

  localparam logic [7:0]  PORT_CONTROL      = 8'h00;
  localparam logic [7:0]  SHAPER_RATE       = 8'h10;
  localparam logic [7:0]  SHAPER_BURST      = 8'h14;
  localparam logic [7:0]  RX_FRAMES         = 8'h40;
  localparam logic [7:0]  RX_ERRORS         = 8'h44;
  localparam logic [7:0]  DROPS             = 8'h48;
  localparam logic [7:0]  TX_FRAMES         = 8'h4C;

  localparam logic [31:0] CHIP_ID           = 32'h434E_5301;
  localparam int          CELLS             = 512;
  localparam int          PD_RESERVE_RESET  = 192;
  localparam int          MSG_QUEUES        = chachani_pkg::MSG_QUEUES;

  localparam logic [7:0]  SPI_DONE          = 8'h01;
  localparam logic [7:0]  SPI_REFUSED       = 8'h02;
  localparam logic [7:0]  SPI_PENDING       = 8'h04;

  localparam realtime     RMII_PERIOD       = 20.0;
  localparam int          LINE_RATE_CYCLES  = 336;
  localparam int          CUT_THROUGH_LIMIT = 26;
  localparam int          TICK_CYCLES       = 1024;
  localparam int          MULTICAST_SLOT    = 17;

  function automatic logic [15:0] port_register(int port, logic [7:0] offset);
    return 16'h1000 + 16'(port * 256) + {8'h00, offset};
  endfunction

  function automatic logic [15:0] shaper_register(int port, int queue, logic [7:0] offset);
    return port_register(port, offset + 8'(8 * queue));
  endfunction

  // ==========================================================================
  // Pins and design
  // ==========================================================================

  wire  [15:0] rmii_rxd;
  wire  [7:0]  rmii_crs_dv;
  wire  [7:0]  rmii_rx_er;
  wire  [15:0] rmii_txd;
  wire  [7:0]  rmii_tx_en;
  logic        clk_core  = 1'b0;
  logic        clk_rmii  = 1'b0;
  wire         spi_sclk;
  wire         spi_cs_n;
  wire         spi_mosi;
  wire         spi_miso;
  wire         irq_n;
  logic        rst_n     = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en   = 1'b0;

  // The PHYs follow clk_core while test mode replaces clk_rmii inside the switch
  logic        core_hold   = 1'b0;
  logic        phy_on_core = 1'b0;
  wire         phy_clock   = phy_on_core ? clk_core : clk_rmii;

  chachani dut (
    .rmii_rxd    (rmii_rxd),
    .rmii_crs_dv (rmii_crs_dv),
    .rmii_rx_er  (rmii_rx_er),
    .rmii_txd    (rmii_txd),
    .rmii_tx_en  (rmii_tx_en),
    .clk_core    (clk_core),
    .clk_rmii    (clk_rmii),
    .spi_sclk    (spi_sclk),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .irq_n       (irq_n),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en)
  );

  for (genvar port = 0; port < PORTS; port++) begin : gen_phy
    rmii_phy u_phy (
      .clk_rmii   (phy_clock),
      .port_index (port),
      .rxd        (rmii_rxd[2*port +: 2]),
      .crs_dv     (rmii_crs_dv[port]),
      .rx_er      (rmii_rx_er[port]),
      .txd        (rmii_txd[2*port +: 2]),
      .tx_en      (rmii_tx_en[port])
    );
  end

  spi_host u_host (
    .sclk (spi_sclk),
    .cs_n (spi_cs_n),
    .mosi (spi_mosi),
    .miso (spi_miso)
  );

  // ==========================================================================
  // Run settings, random numbers and clocks
  // ==========================================================================

  real         period_ns   = 8.6957;
  string       test_name   = "workload";
  int unsigned seed        = 1;
  int unsigned random_state;
  real         rmii_offset;
  longint      core_cycles = 0;
  bit          reset_seen  = 1'b0;

  // xorshift keeps runs repeatable on every simulator
  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101) ^ 32'h1;
    repeat (4) void'(random_next());
    rmii_offset = real'(random_range(0, 19999)) / 1000.0;
    $display("test %s, seed %0d, core period %0.4f ns, RMII offset %0.3f ns", test_name, seed,
             period_ns, rmii_offset);
    fork
      // core_hold stops the clock low
      forever begin
        #(period_ns / 2.0);
        if (clk_core || !core_hold) clk_core = ~clk_core;
      end
      begin
        #(rmii_offset);
        forever #(RMII_PERIOD / 2.0) clk_rmii = ~clk_rmii;
      end
    join_none
  end

  always @(posedge clk_core) core_cycles++;

  // ==========================================================================
  // Case files from the reference model
  // ==========================================================================

  logic [63:0] table_words   [0:63];
  logic [7:0]  frame_bytes   [0:16383];
  logic [7:0]  error_cases   [0:511];
  logic [31:0] error_counters [0:31];

  initial begin
    $readmemh("tests/cases/table.hex", table_words);
    $readmemh("tests/cases/frames.hex", frame_bytes);
    $readmemh("tests/cases/errors.hex", error_cases);
    $readmemh("tests/cases/errors_counters.hex", error_counters);
  end

  function automatic logic [63:0] slot_entry(int slot);
    return table_words[2*slot];
  endfunction

  function automatic int slot_mask(int slot);
    return int'(table_words[2*slot][18:11]);
  endfunction

  function automatic int slot_class(int slot);
    return int'(table_words[2*slot][10]);
  endfunction

  function automatic int slot_queue(int slot);
    int queue = int'(table_words[2*slot][9:8]);
    return (queue >= MSG_QUEUES) ? MSG_QUEUES - 1 : queue;
  endfunction

  // The builder must agree byte for byte with the reference model
  task automatic check_reference_frames();
    int   offset = 0;
    int   count  = 0;
    frame built;
    while (frame_bytes[offset] != 8'hFF) begin
      int ingress = frame_bytes[offset];
      int kind    = frame_bytes[offset+1];
      int vlan    = {frame_bytes[offset+2], frame_bytes[offset+3]};
      int comid   = {frame_bytes[offset+4], frame_bytes[offset+5], frame_bytes[offset+6],
                     frame_bytes[offset+7]};
      int ident   = {frame_bytes[offset+8], frame_bytes[offset+9], frame_bytes[offset+10],
                     frame_bytes[offset+11]};
      int length  = {frame_bytes[offset+12], frame_bytes[offset+13]};
      offset += 14;
      built = build_frame(ingress, kind, comid, vlan, ident, length);
      for (int index = 0; index < length; index++) begin
        if (built.data[index] != frame_bytes[offset+index]) begin
          board.error($sformatf("reference frame %0d differs from the model at byte %0d", count,
                                index));
          break;
        end
      end
      offset += length;
      count++;
    end
    if (count == 0) board.error("no reference frames read from tests/cases/frames.hex");
  endtask

  // ==========================================================================
  // Pin monitors
  // ==========================================================================

  logic [7:0] irq_enable_shadow = 8'h00;
  realtime    cs_high_since     = 0.0;

  always @(posedge spi_cs_n) cs_high_since = $realtime;

  always @(negedge clk_rmii) begin
    if (reset_seen && rst_n) begin
      if ($isunknown(irq_n) || $isunknown(spi_miso) || $isunknown(rmii_tx_en)) begin
        board.error($sformatf("unknown output: irq_n %b spi_miso %b tx_en %b", irq_n, spi_miso,
                              rmii_tx_en));
      end
      if (spi_cs_n && $realtime - cs_high_since > 100.0 && spi_miso !== 1'b0) begin
        board.error("spi_miso not low while spi_cs_n is high");
      end
      if (irq_enable_shadow == 8'h00 && irq_n !== 1'b1) begin
        board.error("irq_n low with every interrupt disabled");
      end
    end
  end

  // ==========================================================================
  // Register access
  // ==========================================================================

  task automatic write_register(logic [15:0] address, logic [31:0] data);
    u_host.write(address, data);
    if (address == REG_IRQ_ENABLE) irq_enable_shadow = data[7:0];
  endtask

  task automatic read_register(logic [15:0] address, output logic [31:0] data);
    logic [7:0] status;
    u_host.read(address, data, status);
    if (status != SPI_DONE) begin
      board.error($sformatf("read of %04h returned status %02h", address, status));
    end
  endtask

  task automatic expect_register(logic [15:0] address, logic [31:0] expected, string name);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected) begin
      board.error($sformatf("%s (%04h) read %08h, expected %08h", name, address, data, expected));
    end
  endtask

  task automatic expect_status(logic [7:0] expected, string what);
    logic [7:0] status;
    u_host.status(status);
    if (status != expected) begin
      board.error($sformatf("%s: SPI status %02h, expected %02h", what, status, expected));
    end
  endtask

  // The core and rst_n clear the interrupt enables with the rest of the registers
  task automatic note_core_reset();
    irq_enable_shadow = 8'h00;
  endtask

  task automatic wait_init(string what);
    logic [31:0] data;
    for (int attempt = 0; attempt < 12; attempt++) begin
      read_register(REG_STATUS, data);
      if (data[0]) return;
    end
    board.error($sformatf("%s: init done not seen", what));
  endtask

  task automatic start_chip();
    // Gated units see a reset edge only if rst_n starts high
    #(5.0);
    rst_n = 1'b0;
    #(300.0);
    rst_n = 1'b1;
    reset_seen = 1'b1;
    #(100.0);
    wait_init("reset");

    // Asynchronous resets may move the RMII outputs off the clock edge
    output_timing_on = !(test_name inside {"resets", "reset_crossing", "bist", "capture_mode", "reset_edges",
                                           "reset_spi", "bist_edges",
                                           "capture_reset", "bist_jabber", "rmii_reset_queue",
                                           "rmii_reset_start"});
  endtask

  // ==========================================================================
  // Table
  // ==========================================================================

  task automatic write_entry(logic [63:0] entry, int way, int set_index, bit bad_parity);
    write_register(REG_TABLE_LOW, entry[31:0]);
    write_register(REG_TABLE_HIGH, entry[63:32]);
    write_register(REG_TABLE_CTRL, {1'b1, bad_parity, 13'h0, 1'(way), 7'h0, 9'(set_index)});
  endtask

  task automatic load_slot(int slot);
    logic [63:0] entry = slot_entry(slot);
    logic [63:0] place = table_words[2*slot+1];
    write_entry(entry, int'(place[16]), int'(place[8:0]), ^entry);
    expect_status(SPI_DONE, $sformatf("table write of slot %0d", slot));
  endtask

  function automatic logic [8:0] rotate_left(logic [8:0] value, int amount);
    return (value << amount) | (value >> (9 - amount));
  endfunction

  function automatic logic [8:0] key_set(int way, logic [31:0] comid, logic [11:0] vlan);
    logic [43:0] key = {vlan, comid};
    logic [8:0]  result = key[8:0];
    for (int chunk = 1; chunk < 5; chunk++) begin
      logic [8:0] value = (chunk == 4) ? {1'b0, key[43:36]} : key[9*chunk +: 9];
      result ^= (way == 0) ? value : rotate_left(value, chunk);
    end
    return result;
  endfunction

  // Writes an entry of the bench's own into whichever way no case slot uses
  task automatic load_entry(logic [31:0] comid, logic [11:0] vlan, logic [7:0] mask,
                            int traffic_class, int queue);
    logic [63:0] entry = {1'b1, comid, vlan, mask, 1'(traffic_class), 2'(queue), 8'h00};
    int          way   = 0;
    for (int slot = 0; slot < 32; slot++) begin
      logic [63:0] place = table_words[2*slot+1];
      if (table_words[2*slot][63] && place[16] == 1'b0
          && place[8:0] == key_set(0, comid, vlan)) way = 1;
    end
    write_entry(entry, way, int'(key_set(way, comid, vlan)), 1'b0);
    expect_status(SPI_DONE, $sformatf("table write of ComId %08h", comid));
  endtask

  task automatic check_hash();
    logic [31:0] comids[3] = '{32'h0000_2710, 32'h0000_2710, 32'hDEAD_BEEF};
    logic [11:0] vlans[3]  = '{12'h000, 12'h064, 12'h123};
    logic [8:0]  sets[6]   = '{9'h103, 9'h136, 9'h185, 9'h154, 9'h1F2, 9'h107};
    for (int index = 0; index < 3; index++) begin
      for (int way = 0; way < 2; way++) begin
        if (key_set(way, comids[index], vlans[index]) != sets[2*index+way]) begin
          board.error($sformatf("bench hash of %03h/%08h in way %0d is %03h, expected %03h",
                                vlans[index], comids[index], way,
                                key_set(way, comids[index], vlans[index]), sets[2*index+way]));
        end
      end
    end
  endtask

  task automatic read_entry(int way, int set_index, output logic [63:0] entry);
    write_register(REG_TABLE_CTRL, {1'b0, 1'b0, 13'h0, 1'(way), 7'h0, 9'(set_index)});
    read_register(REG_TABLE_LOW, entry[31:0]);
    read_register(REG_TABLE_HIGH, entry[63:32]);
  endtask

  // ==========================================================================
  // Traffic
  // ==========================================================================

  int next_ident = 1;

  function automatic frame slot_frame(int ingress, int slot, int length);
    int   kind  = (slot_class(slot) == 1) ? KIND_MD : KIND_PD;
    frame item  = build_frame(ingress, kind, int'(table_words[2*slot][62:31]),
                              int'(table_words[2*slot][30:19]), next_ident, length);
    next_ident++;
    item.good_mask     = 8'(slot_mask(slot)) & ~(8'h01 << ingress);
    item.traffic_class = slot_class(slot);
    item.queue         = slot_queue(slot);
    return item;
  endfunction

  function automatic frame plain_frame(int ingress, int kind, int comid, int vlan, int length);
    frame item = build_frame(ingress, kind, comid, vlan, next_ident, length);
    next_ident++;
    return item;
  endfunction

  function automatic void send(frame item);
    board.add(item);
    send_queue[item.ingress].push_back(item);
  endfunction

  function automatic bit traffic_active();
    for (int port = 0; port < PORTS; port++) begin
      if (send_queue[port].size() != 0 || rmii_crs_dv[port] || rmii_tx_en[port]) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Returns once no pin has moved for quiet_ns
  task automatic wait_quiet(realtime quiet_ns, realtime limit_ns = 2000000.0);
    realtime last_active = $realtime;
    realtime start = $realtime;
    while ($realtime - last_active < quiet_ns) begin
      @(negedge clk_rmii);
      if (traffic_active()) last_active = $realtime;
      if ($realtime - start > limit_ns) begin
        board.error("traffic did not stop");
        return;
      end
    end
  endtask

  task automatic wait_sent(frame item);
    while (!item.sent) @(negedge clk_rmii);
  endtask

  task automatic wait_received(frame item, int egress, realtime limit_ns);
    realtime start = $realtime;
    while (!item.received_mask[egress] && $realtime - start < limit_ns) @(negedge clk_rmii);
  endtask

  task automatic wait_tx_count(int egress, int count, realtime limit_ns);
    realtime start = $realtime;
    while (tx_count[egress] < count && $realtime - start < limit_ns) @(negedge clk_rmii);
  endtask

  task automatic expect_free_cells(string what);
    logic [31:0] data;
    read_register(REG_FREE_CELLS, data);
    if (data != CELLS) board.error($sformatf("%s: FREE_CELLS %0d, expected %0d", what, data, CELLS));
  endtask

  // Sends one frame on each path and expects every copy
  task automatic probe(int slots[$], string what);
    frame items[$];
    foreach (slots[index]) begin
      int   slot = slots[index];
      int   ingress = (slot >= 8 && slot < 16) ? slot - 8 : slot;
      frame item = slot_frame(ingress, slot, 64);
      items.push_back(item);
      send(item);
    end
    wait_quiet(3000.0);
    foreach (items[index]) begin
      if ((items[index].received_mask & items[index].good_mask) != items[index].good_mask) begin
        board.error($sformatf("%s: probe ident %0d from port %0d not forwarded", what,
                              items[index].ident, items[index].ingress));
      end
    end
  endtask

  // ==========================================================================
  // End of run
  // ==========================================================================

  task automatic finish_run();
    board.account(test_name);
    $display("frames: %0d good, %0d stomped, %0d truncated; %0d SPI transfers",
             board.good_seen, board.stomped_seen, board.truncated_seen, u_host.transfers);
    $display("FIGURE cycles %0d", core_cycles);
    if (board.errors != 0) begin
      $display("BENCH FAIL %s: %0d errors, first: %s", test_name, board.errors, board.first_error);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // The reset runs sweep many resets, and admission drains full-size frames
  initial begin
    realtime limit = 4000000.0;
    string   name  = "";
    void'($value$plusargs("test=%s", name));
    if (name inside {"resets", "reset_crossing"}) limit = 8000000.0;
    if (name == "admission") limit = 20000000.0;
    if (name == "runt_close") limit = 8000000.0;
    void'($value$plusargs("watchdog_ns=%f", limit));
    #(limit);
    board.account(test_name);
    $display("BENCH FAIL %s: watchdog at %0.1f ns (%0d errors before, first: %s)", test_name,
             $realtime, board.errors, board.first_error);
    $finish;
  end

  // ==========================================================================
  // Test: workload
  // ==========================================================================

  task automatic test_workload();
    int      frames_per_port = 24;
    realtime span  = 0.0;
    int      count = 0;
    real     utilization;
    realtime window_start = 0.0;
    realtime window_end   = 0.0;

    void'($value$plusargs("frames=%d", frames_per_port));
    start_chip();
    for (int port = 0; port < PORTS; port++) begin
      load_slot(port);
      load_slot(8 + port);
    end

    // Half PD, half MD, each port to the next one
    for (int number = 0; number < frames_per_port; number++) begin
      for (int port = 0; port < PORTS; port++) begin
        frame item = slot_frame(port, (number % 2 == 0) ? port : 8 + port, 64);
        if (number == 0) item.hold_cycles = 40 * port;
        send(item);
      end
    end
    wait_quiet(4000.0);

    // Steady window: skip the first four and last two starts of every port
    for (int port = 0; port < PORTS; port++) begin
      int total = tx_starts[port].size();
      if (total < 8) begin
        board.error($sformatf("port %0d sent only %0d frames", port, total));
        continue;
      end
      span  += tx_starts[port][total-3] - tx_starts[port][4];
      count += total - 7;
      if (port == 0 || tx_starts[port][4] > window_start) window_start = tx_starts[port][4];
      if (port == 0 || tx_starts[port][total-3] < window_end) window_end = tx_starts[port][total-3];
    end
    if (span > 0.0) begin
      utilization = 100.0 * real'(count) * LINE_RATE_CYCLES * RMII_PERIOD / span;
      $display("FIGURE line_rate_pct %0.1f", utilization);
      $display("FIGURE steady_start_ns %0d", longint'(window_start));
      $display("FIGURE steady_end_ns %0d", longint'(window_end));
    end

    expect_free_cells("after the workload");
    for (int port = 0; port < PORTS; port++) begin
      expect_register(port_register(port, RX_FRAMES), frames_per_port, $sformatf("RX_FRAMES %0d", port));
      expect_register(port_register(port, RX_ERRORS), 0, $sformatf("RX_ERRORS %0d", port));
      expect_register(port_register(port, DROPS), 0, $sformatf("DROPS %0d", port));
      expect_register(port_register(port, TX_FRAMES), frames_per_port, $sformatf("TX_FRAMES %0d", port));
    end
  endtask

  // ==========================================================================
  // Test: idle
  // ==========================================================================

  task automatic test_idle();
    realtime idle_ns = 40000.0;

    void'($value$plusargs("idle_ns=%f", idle_ns));
    start_chip();
    for (int port = 0; port < PORTS; port++) load_slot((port % 2 == 0) ? port : 8 + port);

    for (int round = 0; round < 2; round++) begin
      $display("FIGURE idle_start_ns %0d", longint'($realtime));
      #(idle_ns);
      $display("FIGURE idle_end_ns %0d", longint'($realtime));
      for (int port = 0; port < PORTS; port++) begin
        send(slot_frame(port, (port % 2 == 0) ? port : 8 + port, 64));
      end
      wait_quiet(3000.0);
      board.account($sformatf("idle round %0d", round));
    end
    expect_free_cells("after idle");
  endtask

  // ==========================================================================
  // Test: partial load
  // ==========================================================================

  task automatic test_partial();
    int rounds = 3;

    void'($value$plusargs("rounds=%d", rounds));
    start_chip();
    for (int port = 0; port < PORTS; port++) load_slot(port);

    // One minimum frame every ten frame times, ports spread evenly over the cycle
    $display("FIGURE partial_start_ns %0d", longint'($realtime));
    for (int round = 0; round < rounds; round++) begin
      for (int port = 0; port < PORTS; port++) begin
        frame item = slot_frame(port, port, 64);
        item.hold_cycles = (round == 0) ? 420 * port : 0;
        item.gap_cycles  = 10 * LINE_RATE_CYCLES - 288;
        send(item);
      end
    end
    wait_quiet(3000.0);
    $display("FIGURE partial_end_ns %0d", longint'($realtime));
    expect_free_cells("after partial load");
  endtask

  // ==========================================================================
  // Test: cut-through
  // ==========================================================================

  task automatic test_cut_through();
    int   rounds = 10;
    int   worst = 0;
    int   best = 1000;
    int   worst_port = 0;
    frame items[$];

    void'($value$plusargs("rounds=%d", rounds));
    start_chip();
    for (int port = 0; port < PORTS; port++) load_slot(port);

    // 671 RMII cycles move the ComId edge by 0.3 core periods each round
    for (int round = 0; round < rounds; round++) begin
      for (int port = 0; port < PORTS; port++) begin
        frame item = slot_frame(port, port, 64);
        item.hold_cycles = (round == 0) ? 40 * port : 0;
        item.gap_cycles  = 671 - 288;
        items.push_back(item);
        send(item);
      end
    end
    wait_quiet(3000.0);

    foreach (items[index]) begin
      frame item = items[index];
      int   egress = (item.ingress + 1) % PORTS;
      int   cycles;
      if (!item.received_mask[egress]) continue;
      cycles = int'($ceil((item.tx_start[egress] - item.comid_time) / period_ns));
      if (cycles < best) best = cycles;
      if (cycles > worst) begin
        worst = cycles;
        worst_port = item.ingress;
      end
    end
    $display("cut-through from %0d to %0d core cycles, worst from port %0d", best, worst, worst_port);
    $display("FIGURE cut_through_cycles %0d", worst);
    if (worst > CUT_THROUGH_LIMIT) begin
      board.error($sformatf("cut-through took %0d core cycles, limit %0d", worst,
                            CUT_THROUGH_LIMIT));
    end
    if (worst == 0) board.error("no cut-through frame measured");
  endtask

  // ==========================================================================
  // Test: table
  // ==========================================================================

  task automatic test_table();
    logic [63:0] entry;
    logic [7:0]  status;
    int          slots[$] = '{0, 22, 23, 24};
    frame        first;
    frame        second;
    frame        parity_frame;

    // A table access as early as SPI allows after rst_n
    rst_n = 1'b0;
    #(300.0);
    rst_n = 1'b1;
    reset_seen = 1'b1;
    write_register(REG_TABLE_CTRL, 32'h0000_0000);
    u_host.status(status);
    $display("table access right after rst_n: status %02h", status);
    if (status == SPI_REFUSED) begin
      wait_init("rst_n");
      write_register(REG_TABLE_CTRL, 32'h0000_0000);
      expect_status(SPI_DONE, "table access after init");
    end else if (status != SPI_DONE) begin
      board.error($sformatf("table access after rst_n: status %02h", status));
    end
    wait_init("rst_n");

    // Registers after reset
    expect_register(REG_ID, CHIP_ID, "ID");
    expect_register(REG_STATUS, 32'h1, "STATUS");
    expect_register(REG_FREE_CELLS, CELLS, "FREE_CELLS");
    expect_register(REG_PD_RESERVE, PD_RESERVE_RESET, "PD_RESERVE");
    expect_register(REG_UNUSED, 0, "unlisted address");
    expect_register(REG_PARITY_ERRORS, 0, "PARITY_ERRORS");
    expect_register(port_register(3, PORT_CONTROL), 1, "PORT_CONTROL 3");
    expect_register(shaper_register(2, 0, SHAPER_RATE), 'hFFFF, "SHAPER_RATE 2,0");
    write_register(REG_PD_RESERVE, 100);
    expect_register(REG_PD_RESERVE, 100, "PD_RESERVE written");
    write_register(REG_PD_RESERVE, PD_RESERVE_RESET);
    write_register(port_register(5, RX_FRAMES), 100);
    expect_register(port_register(5, RX_FRAMES), 100, "RX_FRAMES 5 written");
    write_register(REG_UNUSED, 32'h1234_5678);
    expect_register(REG_UNUSED, 0, "unlisted address after a write");

    // Load and read back, colliding keys in both ways
    foreach (slots[index]) load_slot(slots[index]);
    foreach (slots[index]) begin
      logic [63:0] place = table_words[2*slots[index]+1];
      read_entry(int'(place[16]), int'(place[8:0]), entry);
      if (entry !== slot_entry(slots[index])) begin
        board.error($sformatf("slot %0d read back %016h, expected %016h", slots[index], entry,
                              slot_entry(slots[index])));
      end
    end
    if (table_words[2*22+1][16] != 1'b0 || table_words[2*23+1][16] != 1'b1) begin
      board.error("colliding slots are not in both ways");
    end
    read_entry(1, 511, entry);
    if (entry[63]) board.error("unused set reads valid after init");

    first  = slot_frame(3, 22, 64);
    second = slot_frame(3, 23, 64);
    send(first);
    send(second);
    send(slot_frame(0, 0, 64));
    wait_quiet(3000.0);
    board.account("colliding keys");

    // Parity error: a lookup miss, counted, raising the interrupt
    write_register(REG_IRQ_ENABLE, 32'h2);
    write_register(port_register(1, RX_FRAMES), 0);
    parity_frame = slot_frame(1, 24, 64);
    parity_frame.good_mask = 8'h00;
    send(parity_frame);
    wait_quiet(3000.0);
    expect_register(REG_PARITY_ERRORS, 1, "PARITY_ERRORS");
    expect_register(REG_IRQ_STATUS, 32'h2, "IRQ_STATUS after a parity error");
    expect_register(port_register(1, DROPS), 1, "DROPS 1 after a parity miss");
    expect_register(port_register(1, RX_FRAMES), 1, "RX_FRAMES 1 after a parity miss");
    if (irq_n !== 1'b0) board.error("irq_n not low after an enabled parity error");
    write_register(REG_IRQ_STATUS, 32'h2);
    expect_register(REG_IRQ_STATUS, 0, "IRQ_STATUS after clearing");
    if (irq_n !== 1'b1) board.error("irq_n still low after clearing IRQ_STATUS");
    write_register(REG_PARITY_ERRORS, 0);
    expect_register(REG_PARITY_ERRORS, 0, "PARITY_ERRORS after a write");

    // Rewritten with good parity, the entry forwards
    write_entry(slot_entry(24) ^ 64'h80, int'(table_words[2*24+1][16]),
                int'(table_words[2*24+1][8:0]), 1'b0);
    expect_status(SPI_DONE, "table rewrite");
    parity_frame = slot_frame(1, 24, 64);
    send(parity_frame);
    wait_quiet(3000.0);

    // Counters written, then counting on top of the written values
    check_counter_writes();

    // Core soft reset, then a table access as early as SPI allows
    write_register(REG_IRQ_ENABLE, 32'h0);
    write_register(REG_SOFT_RESET, 32'h1);
    note_core_reset();
    write_register(REG_TABLE_CTRL, {1'b0, 1'b0, 13'h0, 1'b0, 7'h0, 9'(table_words[1][8:0])});
    u_host.status(status);
    $display("table access right after the core soft reset: status %02h", status);
    if (status == SPI_REFUSED) begin
      wait_init("core soft reset");
    end else if (status != SPI_DONE) begin
      board.error($sformatf("table access after the core soft reset: status %02h", status));
    end
    wait_init("core soft reset");
    read_entry(0, int'(table_words[1][8:0]), entry);
    if (entry[63]) board.error("table entry survived the core soft reset");
    expect_register(port_register(1, RX_FRAMES), 0, "RX_FRAMES 1 after the core soft reset");
    expect_register(REG_ID, CHIP_ID, "ID after the core soft reset");
    send(plain_frame(0, KIND_PD, int'(table_words[0][62:31]), 0, 64));
    wait_quiet(3000.0);
  endtask

  // Every counter of every port starts near its wrap. Each port then receives
  // one forwarded frame, one miss and one bad frame, and sends one frame.
  task automatic check_counter_writes();
    logic [7:0]  offsets[4] = '{RX_FRAMES, RX_ERRORS, DROPS, TX_FRAMES};
    int          events[4]  = '{2, 1, 1, 1};
    logic [31:0] start_value;

    for (int port = 1; port < PORTS; port++) load_slot(port);
    for (int port = 0; port < PORTS; port++) begin
      for (int index = 0; index < 4; index++) begin
        start_value = 32'hFFFF_FFFF - 32'(4 * port + index);
        write_register(port_register(port, offsets[index]), start_value);
      end
    end

    for (int port = 0; port < PORTS; port++) begin
      frame item = slot_frame(port, port, 64);
      frame miss = plain_frame(port, KIND_PD, 32'h0BAD_0100 + port, 0, 64);
      frame bad  = plain_frame(port, KIND_PD, 32'h0BAD_0200 + port, 0, 64);
      bad.data[63] ^= 8'h01;
      send(item);
      send(miss);
      send(bad);
    end
    wait_quiet(3000.0);

    // A second pass shows a counter that a read of another one disturbed
    for (int pass = 0; pass < 2; pass++) begin
      for (int port = 0; port < PORTS; port++) begin
        for (int index = 0; index < 4; index++) begin
          start_value = 32'hFFFF_FFFF - 32'(4 * port + index);
          expect_register(port_register(port, offsets[index]), start_value + 32'(events[index]),
                          $sformatf("counter %02h of port %0d, pass %0d", offsets[index], port,
                                    pass));
        end
      end
    end
  endtask

  // ==========================================================================
  // Test: multicast
  // ==========================================================================

  task automatic test_multicast();
    frame        long_frame;
    int          refused;
    int          fifo_frames = 10;

    start_chip();
    load_slot(16);
    load_slot(17);
    load_slot(18);
    load_slot(10);

    // Three idle ports, then all seven
    send(slot_frame(0, 16, 64));
    wait_quiet(3000.0);
    expect_free_cells("after multicast to three ports");
    send(slot_frame(0, 17, 64));
    send(slot_frame(5, 17, 200));
    wait_quiet(3000.0);
    board.account("multicast");
    expect_free_cells("after multicast to seven ports");

    // Full PD FIFO on port 3 while it sends a long MD frame
    long_frame = slot_frame(2, 10, 1000);
    send(long_frame);
    wait_sent(long_frame);
    for (int cycle = 0; cycle < 250 && !tx_busy[3]; cycle++) @(negedge clk_rmii);
    if (!tx_busy[3]) board.error("long MD frame did not start on port 3");
    for (int number = 0; number < fifo_frames; number++) begin
      frame item = slot_frame(0, 18, 64);
      item.optional_mask = 8'h08;
      send(item);
    end
    wait_quiet(3000.0);
    refused = board.missing_copies(3);
    $display("copies refused on port 3: %0d", refused);
    if (refused == 0) board.error("the PD FIFO of port 3 never filled");
    expect_register(port_register(3, DROPS), refused, "DROPS 3");
    expect_register(port_register(0, DROPS), 0, "DROPS 0");
    expect_register(port_register(5, TX_FRAMES), fifo_frames + 1, "TX_FRAMES 5");
    expect_free_cells("after refused copies");
  endtask

  // ==========================================================================
  // Test: contention for one bank
  // ==========================================================================

  localparam logic [31:0] STORE_COMID       = 32'h000A_0000;
  localparam int          CONTENTION_PORT   = 5;
  localparam int          CONTENTION_PHASES = 8;

  // Port 7 multicasts to ports 0 to 6 while port 6 sends to port 7, so all eight
  // readers ask for the same bank in eight consecutive cycles, once per cell. Ports
  // 0 to 5 store frames whose first cells end in that bank in those cycles, port 5
  // one clk_rmii cycle ahead of the others, so port 5 is granted its second cell
  // while the last word of its first cell still waits behind the reads and five
  // writes. Ports 0 to 4 send MD frames with a bad FCS, which are stored whole and
  // never sent. The writers start 149 clk_rmii cycles after the readers' source.
  // The tries move all frames by an eighth of a core period against clk_core,
  // which moves the writes against the reads by a cycle.
  task automatic check_bank_contention();
    int          lead = 149;
    int          errors_before[CONTENTION_PORT];
    logic [31:0] data;

    void'($value$plusargs("contention_lead=%d", lead));
    load_slot(MULTICAST_SLOT);
    load_slot(CONTENTION_PORT);
    load_slot(6);
    load_entry(STORE_COMID, 12'h000, 8'h80, 1, 0);
    for (int port = 0; port < CONTENTION_PORT; port++) begin
      read_register(port_register(port, RX_ERRORS), data);
      errors_before[port] = int'(data);
    end

    for (int trial = 0; trial < CONTENTION_PHASES; trial++) begin
      realtime wanted_phase = trial * period_ns / CONTENTION_PHASES;
      realtime core_edge;
      realtime start;
      realtime best_error = period_ns;
      realtime starts[PORTS];
      frame    trial_frames[PORTS];

      // Ten clk_rmii edges cover every phase against clk_core in steps of 0.87 ns
      @(posedge clk_core);
      core_edge = $realtime;
      @(posedge clk_rmii);
      for (int step = 50; step < 60; step++) begin
        realtime edge_time = $realtime + step * RMII_PERIOD;
        realtime phase     = edge_time - core_edge - period_ns * $floor((edge_time - core_edge) / period_ns);
        realtime error     = (phase > wanted_phase) ? phase - wanted_phase : wanted_phase - phase;
        if (error > period_ns / 2.0) error = period_ns - error;
        if (error < best_error) begin
          best_error = error;
          start      = edge_time;
        end
      end

      trial_frames[7] = slot_frame(7, MULTICAST_SLOT, 128);
      trial_frames[6] = slot_frame(6, 6, 128);
      for (int port = 0; port < CONTENTION_PORT; port++) begin
        trial_frames[port] = plain_frame(port, KIND_MD, STORE_COMID, 0, 72);
        trial_frames[port].data[71] ^= 8'h01;
      end
      trial_frames[CONTENTION_PORT] = slot_frame(CONTENTION_PORT, CONTENTION_PORT, 72);

      // The first dibit of each frame is sampled on the clk_rmii edge given. Port 6
      // starts a cycle after port 7, which closes the gap between their reads.
      starts[7] = start;
      starts[6] = start + RMII_PERIOD;
      for (int port = 0; port < CONTENTION_PORT; port++) starts[port] = start + lead * RMII_PERIOD;
      starts[CONTENTION_PORT] = start + (lead - 1) * RMII_PERIOD;
      for (int port = 0; port < PORTS; port++) begin
        trial_frames[port].gap_cycles = 0;
        fork
          automatic int index = port;
          start_frame_at(trial_frames[index], starts[index] - RMII_PERIOD / 4.0);
        join_none
      end
      foreach (trial_frames[port]) begin
        while (trial_frames[port] == null || !trial_frames[port].sent) @(negedge clk_rmii);
      end
      wait_quiet(2000.0);
    end
    board.account("bank contention");

    for (int port = 0; port < CONTENTION_PORT; port++) begin
      expect_register(port_register(port, RX_ERRORS), errors_before[port] + CONTENTION_PHASES,
                      $sformatf("RX_ERRORS %0d after stored frames with a bad FCS", port));
    end
    expect_free_cells("after bank contention");
  endtask

  // ==========================================================================
  // Test: admission
  // ==========================================================================

  bit cyclic_on = 1'b0;

  // One PD frame per port every period, ports spread over the period
  task automatic cyclic_pd(int period_cycles);
    while (cyclic_on) begin
      for (int port = 0; port < PORTS; port++) begin
        frame item = slot_frame(port, port, 64);
        item.hold_cycles = port * period_cycles / PORTS;
        send(item);
      end
      repeat (period_cycles) @(negedge clk_rmii);
    end
  endtask

  task automatic test_admission();
    logic [31:0] data;
    int          reserve = 472;
    int          md_frames = 8;
    frame        oversize;
    int          md_queue[2];

    start_chip();
    for (int port = 0; port < PORTS; port++) load_slot(port);
    load_slot(20);
    load_slot(21);
    write_register(REG_PD_RESERVE, reserve);
    md_queue[0] = slot_queue(20);
    md_queue[1] = slot_queue(21);

    // Ports 6 and 7 each let one MD frame go, then hold the rest
    write_register(shaper_register(6, md_queue[0], SHAPER_RATE), 0);
    write_register(shaper_register(6, md_queue[0], SHAPER_BURST), 0);
    write_register(shaper_register(7, md_queue[1], SHAPER_RATE), 0);
    write_register(shaper_register(7, md_queue[1], SHAPER_BURST), 0);

    // Long MD frames one after another under cyclic PD on every port
    cyclic_on = 1'b1;
    fork
      cyclic_pd(500);
    join_none
    for (int number = 0; number < md_frames; number++) begin
      int   port = number % 6;
      frame md = slot_frame(port, (number % 2 == 0) ? 20 : 21, 640);
      md.optional_mask = md.good_mask;
      send(md);
      if (number == 2) begin
        oversize = slot_frame(7, 7, 1600);
        oversize.stomp_mask    = oversize.good_mask;
        oversize.optional_mask = oversize.good_mask;
        oversize.good_mask     = 8'h00;
        send(oversize);
      end
      wait_sent(md);
    end
    cyclic_on = 1'b0;
    wait_quiet(4000.0);

    // MD holds the buffer down to the reserve and no further
    read_register(REG_FREE_CELLS, data);
    $display("cells held by MD: %0d, reserve %0d", CELLS - int'(data), reserve);
    if (int'(data) < reserve) board.error($sformatf("MD took the PD reserve: FREE_CELLS %0d", data));
    // PD frames in flight can refuse an MD frame its last cells, so two of four may be missing
    if (int'(data) > reserve + 20) begin
      board.error($sformatf("MD did not fill the buffer to the reserve: FREE_CELLS %0d", data));
    end

    // PD still served with the buffer at the reserve
    for (int port = 0; port < PORTS; port++) send(slot_frame(port, port, 64));
    wait_quiet(3000.0);

    // Release the held frames
    write_register(shaper_register(6, md_queue[0], SHAPER_RATE), 'hFFFF);
    write_register(shaper_register(6, md_queue[0], SHAPER_BURST), 'hFFFF);
    write_register(shaper_register(7, md_queue[1], SHAPER_RATE), 'hFFFF);
    write_register(shaper_register(7, md_queue[1], SHAPER_BURST), 'hFFFF);
    wait_quiet(4000.0);

    for (int port = 0; port < 6; port++) begin
      expect_register(port_register(port, DROPS), board.missing_optional(port),
                      $sformatf("DROPS %0d (MD frames not forwarded)", port));
    end
    expect_register(port_register(7, RX_ERRORS), 1, "RX_ERRORS 7 after the oversize frame");
    expect_register(port_register(7, DROPS), 0, "DROPS 7");
    expect_free_cells("after admission");
  endtask

  // ==========================================================================
  // Test: shaping
  // ==========================================================================

  task automatic test_shaping();
    int      rate  = 32;
    int      burst = 192;
    frame    items[$];
    frame    late;
    frame    held_first;
    frame    held_second;
    frame    passing;
    frame    idle_port;
    realtime tick_ns;
    real     measured;

    start_chip();
    load_slot(8);
    load_slot(25);
    load_slot(12);
    tick_ns = TICK_CYCLES * period_ns;

    // Eight back-to-back frames into a shaped queue
    write_register(shaper_register(1, 0, SHAPER_RATE), rate);
    write_register(shaper_register(1, 0, SHAPER_BURST), burst);
    for (int number = 0; number < 8; number++) begin
      frame item = slot_frame(0, 8, 64);
      items.push_back(item);
      send(item);
    end
    wait_tx_count(1, 8, 200000.0);
    wait_quiet(2000.0);
    board.account("shaped burst");

    // The burst leaves at the arrival pace, the rest at the rate
    if (items[3].tx_start[1] - items[0].tx_start[1] > 3.0 * LINE_RATE_CYCLES * RMII_PERIOD + 1000.0) begin
      board.error($sformatf("burst of four took %0.0f ns",
                            items[3].tx_start[1] - items[0].tx_start[1]));
    end
    measured = 2.0 * 64.0 * tick_ns / (items[7].tx_start[1] - items[5].tx_start[1]);
    $display("shaped rate %0.1f bytes per tick, set %0d", measured, rate);
    if (measured < 0.9 * rate || measured > 1.1 * rate) begin
      board.error($sformatf("shaped rate %0.1f bytes per tick, expected %0d", measured, rate));
    end

    // After a long idle the bucket is full again, so the next frame leaves at once
    write_register(shaper_register(1, 0, SHAPER_RATE), 128);
    #(6.0 * tick_ns);
    late = slot_frame(0, 8, 64);
    send(late);
    wait_quiet(2000.0);
    if (late.received_mask[1] && late.tx_start[1] - late.send_end > 2000.0) begin
      board.error($sformatf("first MD frame after idle waited %0.0f ns",
                            late.tx_start[1] - late.send_end));
    end

    // Queue field 3 maps to the last queue, which holds its second frame
    write_register(shaper_register(1, MSG_QUEUES - 1, SHAPER_RATE), 0);
    write_register(shaper_register(1, MSG_QUEUES - 1, SHAPER_BURST), 0);
    held_first  = slot_frame(0, 25, 64);
    held_second = slot_frame(0, 25, 64);
    passing     = slot_frame(0, 8, 64);
    send(held_first);
    send(held_second);
    send(passing);
    wait_quiet(3.0 * tick_ns);
    if (!held_first.received_mask[1]) board.error("first frame of an empty-bucket queue held");
    if (held_second.received_mask[1]) board.error("shaper of the last queue did not hold");

    // With a single MD queue the frame of queue 0 waits in the same FIFO
    if (MSG_QUEUES > 1 && !passing.received_mask[1]) board.error("queue 0 blocked behind a held queue");
    write_register(shaper_register(1, MSG_QUEUES - 1, SHAPER_BURST), 'hFFFF);
    wait_received(held_second, 1, 3.0 * tick_ns);
    if (!held_second.received_mask[1]) board.error("held frame not released by a new burst");

    // MD frame to a port that has never sent
    idle_port = slot_frame(4, 12, 64);
    send(idle_port);
    wait_quiet(3000.0);

    check_hash();
    for (int queue = 0; queue < MSG_QUEUES; queue++) shape_every_port(queue, rate, burst);
    expect_free_cells("after shaping");
  endtask

  // Every egress port shapes one queue at once, each fed from the port below
  task automatic shape_every_port(int queue, int rate, int burst);
    frame    items[PORTS][$];
    realtime tick_ns = TICK_CYCLES * period_ns;
    real     measured;

    for (int port = 0; port < PORTS; port++) begin
      load_entry(32'h0008_0000 + 32'(port), 12'h000, 8'h01 << port, 1, queue);
      write_register(shaper_register(port, queue, SHAPER_RATE), rate);
      write_register(shaper_register(port, queue, SHAPER_BURST), burst);
    end
    for (int number = 0; number < 10; number++) begin
      for (int port = 0; port < PORTS; port++) begin
        int   ingress = (port + PORTS - 1) % PORTS;
        frame item    = plain_frame(ingress, KIND_MD, 32'h0008_0000 + port, 0, 64);
        item.good_mask     = 8'h01 << port;
        item.traffic_class = 1;
        item.queue         = queue;
        items[port].push_back(item);
        send(item);
      end
    end
    wait_quiet(2.5 * tick_ns);
    board.account($sformatf("queue %0d shaped on every port", queue));

    // The tick can already be running when the burst starts. The rate has settled by the
    // eighth frame, which is where the measurement begins.
    for (int port = 0; port < PORTS; port++) begin
      if (!items[port][7].received_mask[port] || !items[port][9].received_mask[port]) continue;
      measured = 2.0 * 64.0 * tick_ns / (items[port][9].tx_start[port] - items[port][7].tx_start[port]);
      if (measured < 0.9 * rate || measured > 1.1 * rate) begin
        board.error($sformatf("port %0d queue %0d shaped at %0.1f bytes per tick, expected %0d",
                              port, queue, measured, rate));
      end
    end

    for (int port = 0; port < PORTS; port++) begin
      write_register(shaper_register(port, queue, SHAPER_RATE), 'hFFFF);
      write_register(shaper_register(port, queue, SHAPER_BURST), 'hFFFF);
    end
  endtask

  // ==========================================================================
  // Test: errors
  // ==========================================================================

  task automatic test_errors();
    int offset = 0;

    start_chip();
    load_slot(0);
    load_slot(10);

    while (error_cases[offset] != 8'hFF) begin
      int   ingress  = error_cases[offset];
      int   kind     = error_cases[offset+1];
      int   vlan     = {error_cases[offset+2], error_cases[offset+3]};
      int   comid    = {error_cases[offset+4], error_cases[offset+5], error_cases[offset+6],
                        error_cases[offset+7]};
      int   length   = {error_cases[offset+8], error_cases[offset+9]};
      bit   bad_fcs  = error_cases[offset+10][0];
      int   rx_er_at = {error_cases[offset+11], error_cases[offset+12]};
      frame item     = plain_frame(ingress, kind, comid, vlan, length);
      item.good_mask  = error_cases[offset+13];
      item.stomp_mask = error_cases[offset+14];
      item.traffic_class = (kind == KIND_MD) ? 1 : 0;
      item.queue      = (kind == KIND_MD) ? slot_queue(10) : 0;
      if (bad_fcs) item.data[length-1] ^= 8'h01;
      item.rx_er_byte = rx_er_at;
      send(item);
      wait_quiet(2000.0);
      offset += 16;
    end

    for (int port = 0; port < 4; port++) begin
      expect_register(port_register(port, RX_FRAMES), error_counters[4*port],
                      $sformatf("RX_FRAMES %0d", port));
      expect_register(port_register(port, RX_ERRORS), error_counters[4*port+1],
                      $sformatf("RX_ERRORS %0d", port));
      expect_register(port_register(port, DROPS), error_counters[4*port+2],
                      $sformatf("DROPS %0d", port));
      expect_register(port_register(port, TX_FRAMES), error_counters[4*port+3],
                      $sformatf("TX_FRAMES %0d", port));
    end

    check_comid_runts();
    expect_free_cells("after errors");
  endtask

  // A PD frame cut off at its last ComId byte gets its decision only after its end.
  // Its copy must still leave, with a stomped FCS.
  task automatic check_comid_runts();
    logic [31:0] errors_before[PORTS];
    frame        runts[PORTS];

    for (int port = 1; port < PORTS; port++) load_slot(port);
    for (int port = 0; port < PORTS; port++) begin
      read_register(port_register(port, RX_ERRORS), errors_before[port]);
    end

    for (int port = 0; port < PORTS; port++) begin
      runts[port] = slot_frame(port, port, 64);
      runts[port].data = runts[port].data[0:runts[port].comid_last_byte()];
      runts[port].stomp_mask = runts[port].good_mask;
      runts[port].good_mask  = 8'h00;
      send(runts[port]);
    end
    wait_quiet(3000.0);

    for (int port = 0; port < PORTS; port++) begin
      expect_register(port_register(port, RX_ERRORS), errors_before[port] + 1,
                      $sformatf("RX_ERRORS %0d after a runt ending at its ComId", port));
    end
  endtask

  // ==========================================================================
  // Test: resets
  // ==========================================================================

  bit background_on = 1'b0;

  // Optional frames on ports 0 and 2 while a reset is tried
  task automatic background_traffic();
    while (background_on) begin
      for (int port = 0; port <= 2; port += 2) begin
        if (send_queue[port].size() == 0) begin
          frame item = slot_frame(port, (port == 0) ? 0 : 10, (port == 0) ? 64 : 300);
          item.optional_mask = item.good_mask;
          item.stomp_mask    = item.good_mask;
          item.gap_cycles    = random_range(48, 200);
          send(item);
        end
      end
      @(negedge clk_rmii);
    end
  endtask

  task automatic start_background();
    background_on = 1'b1;
    board.allow_stomp = 1'b1;
    board.allow_truncated = 1'b1;
    fork
      background_traffic();
    join_none
    #(real'(random_range(3000, 12000)));
  endtask

  task automatic stop_background();
    background_on = 1'b0;
    wait_quiet(3000.0);
    board.allow_stomp = 1'b0;
    board.allow_truncated = 1'b0;
  endtask

  task automatic reload(int slots[$]);
    foreach (slots[index]) load_slot(slots[index]);
  endtask

  // Ports with no background traffic, so nothing they receive may count as an error
  int quiet_ports[$] = '{1, 3, 4, 5, 7};

  task automatic expect_quiet_ports(int frames, string what);
    foreach (quiet_ports[index]) begin
      int port = quiet_ports[index];
      expect_register(port_register(port, RX_FRAMES), frames, $sformatf("RX_FRAMES %0d %s", port, what));
      expect_register(port_register(port, RX_ERRORS), 0, $sformatf("RX_ERRORS %0d %s", port, what));
    end
  endtask

  task automatic test_resets();
    int   slots[$] = '{0, 10, 6, 1, 3, 4, 5, 7};
    frame runt;

    start_chip();
    reload(slots);

    // Counters on a quiet path, and a length that leaves every receive FIFO pointer off zero
    for (int number = 0; number < 3; number++) send(slot_frame(6, 6, 64));
    foreach (quiet_ports[index]) begin
      if (quiet_ports[index] != 7) send(slot_frame(quiet_ports[index], quiet_ports[index], 67));
    end

    // Port 7 ends on a three-byte runt, whose four entries fill its receive FIFO. A write
    // side that missed the core reset would replay the runt as a new frame afterwards.
    send(slot_frame(7, 7, 71));
    runt = plain_frame(7, KIND_PD, 32'h0BAD_0300, 0, 64);
    runt.data = runt.data[0:2];
    send(runt);
    wait_quiet(2000.0);
    expect_register(port_register(7, RX_FRAMES), 1, "RX_FRAMES 7 before the core soft reset");
    expect_register(port_register(7, RX_ERRORS), 1, "RX_ERRORS 7 after a runt");
    expect_register(port_register(6, RX_FRAMES), 3, "RX_FRAMES 6");
    expect_register(port_register(7, TX_FRAMES), 3, "TX_FRAMES 7");
    write_register(REG_IRQ_ENABLE, 32'h1);

    // Core soft reset alone, then an access right away
    start_background();
    write_register(REG_SOFT_RESET, 32'h1);
    note_core_reset();
    expect_register(REG_ID, CHIP_ID, "ID after the core soft reset");
    wait_init("core soft reset");
    expect_register(port_register(6, RX_FRAMES), 0, "RX_FRAMES 6 after the core soft reset");
    expect_register(port_register(7, TX_FRAMES), 0, "TX_FRAMES 7 after the core soft reset");
    expect_register(REG_IRQ_ENABLE, 0, "IRQ_ENABLE after the core soft reset");
    expect_register(REG_PD_RESERVE, PD_RESERVE_RESET, "PD_RESERVE after the core soft reset");
    reload(slots);
    stop_background();
    probe(slots, "core soft reset");
    expect_quiet_ports(1, "after the core soft reset");
    expect_free_cells("after the core soft reset");

    // RMII soft reset alone keeps the table and the counters (one probe frame counted already)
    for (int number = 0; number < 2; number++) send(slot_frame(6, 6, 64));
    wait_quiet(2000.0);
    start_background();
    write_register(REG_SOFT_RESET, 32'h2);
    expect_register(REG_ID, CHIP_ID, "ID after the RMII soft reset");
    expect_register(port_register(6, RX_FRAMES), 3, "RX_FRAMES 6 after the RMII soft reset");
    expect_register(REG_STATUS, 32'h1, "STATUS after the RMII soft reset");
    stop_background();
    probe(slots, "RMII soft reset");
    expect_quiet_ports(2, "after the RMII soft reset");
    expect_free_cells("after the RMII soft reset");
    expect_register(port_register(6, RX_FRAMES), 4, "RX_FRAMES 6 after the probe");

    // rst_n alone at its minimum length, then SPI in its first cycle
    start_background();
    rst_n = 1'b0;
    #(200.0);
    rst_n = 1'b1;
    note_core_reset();
    expect_register(REG_ID, CHIP_ID, "ID right after rst_n");
    wait_init("rst_n");
    expect_register(port_register(6, RX_FRAMES), 0, "RX_FRAMES 6 after rst_n");
    reload(slots);
    stop_background();
    probe(slots, "rst_n");
    expect_quiet_ports(1, "after rst_n");
    expect_free_cells("after rst_n");

    // rst_n during both soft resets
    start_background();
    write_register(REG_SOFT_RESET, 32'h3);
    rst_n = 1'b0;
    #(200.0);
    rst_n = 1'b1;
    note_core_reset();
    expect_register(REG_ID, CHIP_ID, "ID after rst_n during soft resets");
    wait_init("rst_n with soft resets");
    reload(slots);
    stop_background();
    probe(slots, "rst_n with soft resets");
    expect_free_cells("after rst_n with soft resets");
  endtask

  // ==========================================================================
  // Test: reset across a clock crossing
  // ==========================================================================

  // Rising edge of write clock 55, counted from the fall of spi_cs_n
  localparam realtime SPI_WRITE_REQUEST = 5550.0;

  // Frame start on port 1 after the start on port 0, in clk_rmii cycles, that puts
  // the start toggle of its cut-through copy at the byte 120 sweep on port 0
  int handshake_lead = 260;

  task automatic crossing_point(int kind, realtime offset, int length = 64, bit handshake = 1'b0);
    frame    item;
    frame    starter;
    realtime frame_start;
    realtime target;
    realtime eof_time;
    int      slots[$] = '{0};

    @(negedge clk_rmii);
    frame_start = $realtime + 20.0 * 301;
    item = slot_frame(0, 0, length);
    item.optional_mask = item.good_mask;
    item.stomp_mask    = item.good_mask;
    item.gap_cycles    = 48;
    eof_time = frame_start + (32 + 4 * length - 1) * RMII_PERIOD + RMII_PERIOD / 2.0;
    target = eof_time + offset;
    board.allow_stomp = 1'b1;
    board.allow_truncated = 1'b1;

    // A second frame, from port 1 to port 2, starts its copy during the sweep
    if (handshake) begin
      slots = '{0, 1};
      starter = slot_frame(1, 1, 64);
      starter.optional_mask = starter.good_mask;
      starter.stomp_mask    = starter.good_mask;
      starter.gap_cycles    = 48;
    end

    fork
      begin
        #(frame_start - $realtime - 19.0);
        send(item);
      end
      // A soft reset takes effect about three core cycles after the target and
      // rst_n at once, so for rst_n the second frame starts a clk_rmii cycle earlier
      if (handshake) begin
        #(frame_start + (handshake_lead - ((kind == 2) ? 1 : 0)) * RMII_PERIOD - $realtime - 19.0);
        send(starter);
      end
      begin
        if (kind == 2) begin
          #(target - $realtime);
          rst_n = 1'b0;
          #(200.0);
          rst_n = 1'b1;
          note_core_reset();
        end else begin
          #(target - SPI_WRITE_REQUEST - 3.0 * period_ns - $realtime);
          write_register(REG_SOFT_RESET, (kind == 0) ? 32'h1 : 32'h2);
          if (kind == 0) note_core_reset();
        end
      end
    join
    wait_quiet(1500.0);
    if (kind != 1) begin
      wait_init("reset in a crossing");
      reload(slots);
    end
    board.allow_stomp = 1'b0;
    board.allow_truncated = 1'b0;
    probe(slots, $sformatf("reset kind %0d at %0.1f ns from eof", kind, offset));
  endtask

  task automatic test_reset_crossing();
    int      near_points = 6;
    int      byte_points = int'($ceil(4.0 * RMII_PERIOD / period_ns));
    string   names[3] = '{"core soft reset", "RMII soft reset", "rst_n"};
    realtime offset;

    void'($value$plusargs("points=%d", near_points));
    void'($value$plusargs("handshake_lead=%d", handshake_lead));
    start_chip();
    load_slot(0);
    load_slot(1);

    for (int kind = 0; kind < 3; kind++) begin
      // Each core cycle around the receive eof, then the cut-through copy's end, then a header byte
      for (int point = 0; point < near_points; point++) begin
        offset = (point - near_points / 2) * period_ns + real'(random_range(0, 999)) / 1000.0;
        crossing_point(kind, offset);
      end
      for (int point = 0; point < 3; point++) begin
        offset = 5060.0 + point * 30.0 + real'(random_range(0, 999)) / 1000.0;
        crossing_point(kind, offset);
      end
      crossing_point(kind, -4200.0 + real'(random_range(0, 80)));

      // Every core cycle of one byte time at byte 120 of 200, with the copy's bytes in
      // flight too, and the start of a copy from port 1 crossing to the RMII side of
      // port 2 and back. The start handshake takes two cycles more than a byte time.
      for (int point = 0; point < byte_points + 2; point++) begin
        offset = -6400.0 + point * period_ns + real'(random_range(0, 999)) / 1000.0;
        crossing_point(kind, offset, 200, 1'b1);
      end
      expect_free_cells(names[kind]);
    end
  endtask

  // ==========================================================================
  // Test: BIST
  // ==========================================================================

  task automatic test_bist();
    int          slots[$] = '{0, 10};
    logic [31:0] data;
    logic [63:0] entry;
    frame        missed;
    bit          done = 1'b0;

    start_chip();
    reload(slots);
    write_register(REG_IRQ_ENABLE, 32'h1);

    start_background();
    board.allow_truncated = 1'b0;
    write_register(REG_CONTROL, 32'h1);
    expect_register(REG_CONTROL, 32'h1, "CONTROL while BIST runs");
    read_register(REG_STATUS, data);
    if (!data[1] && !data[2]) board.error($sformatf("STATUS %08h right after BIST start", data));

    // Table access while the datapath is held
    write_register(REG_TABLE_CTRL, 32'h0000_0000);
    expect_status(SPI_REFUSED, "table access during BIST");
    background_on = 1'b0;

    for (int attempt = 0; attempt < 60 && !done; attempt++) begin
      read_register(REG_STATUS, data);
      done = data[2];
    end
    if (!done) board.error("BIST done never seen");
    if (data[3:0] != 4'b1101) board.error($sformatf("STATUS %08h after BIST", data));
    expect_register(REG_BIST_RESULT, 0, "BIST_RESULT");
    expect_register(REG_CONTROL, 0, "CONTROL after BIST");
    expect_register(REG_IRQ_STATUS, 32'h1, "IRQ_STATUS after BIST");
    if (irq_n !== 1'b0) board.error("irq_n not low after BIST done");
    write_register(REG_IRQ_STATUS, 32'h1);
    if (irq_n !== 1'b1) board.error("irq_n still low after clearing BIST done");
    expect_register(port_register(0, RX_FRAMES), 0, "RX_FRAMES 0 after BIST");
    expect_register(REG_IRQ_ENABLE, 1, "IRQ_ENABLE kept through BIST");
    stop_background();

    // Empty table after BIST
    read_entry(int'(table_words[1][16]), int'(table_words[1][8:0]), entry);
    if (entry[63]) board.error("table entry survived BIST");
    missed = slot_frame(0, 0, 64);
    missed.good_mask = 8'h00;
    send(missed);
    wait_quiet(2000.0);

    reload(slots);
    probe(slots, "BIST");
    expect_free_cells("after BIST");
  endtask

  // ==========================================================================
  // Reset lengths and bounds
  // ==========================================================================

  // Minimum lengths and the init bound of the interface specification
  localparam realtime RESET_PIN_MIN_NS  = 200.0;
  localparam int      SOFT_RESET_CYCLES = chachani_pkg::SOFT_RESET_CYCLES;
  localparam int      INIT_LIMIT_CYCLES = 600;

  // Init links one cell into the free list per cycle, so it lasts at least this long
  localparam int      INIT_MIN_CYCLES   = CELLS;

  // A port judges a frame when its SFD arrives, after seven preamble bytes
  localparam realtime SFD_OFFSET_NS     = 32 * RMII_PERIOD;

  // No release delay after the soft-reset count is specified. The bench allows
  // 32 core cycles for the synchronizers and any registered reset stages.
  localparam int      RELEASE_SLACK_CYCLES = 32;

  // Rising edge of read clock 23, counted from the fall of spi_cs_n
  localparam realtime SPI_READ_REQUEST = 2350.0;
  localparam realtime SPI_PERIOD       = 100.0;
  localparam int      READ_WAIT_CLOCKS = 8;

  // ==========================================================================
  // Frames and requests at set times
  // ==========================================================================

  frame edge_frames [PORTS];

  // The first dibit is sampled within one clk_rmii cycle after the given time
  task automatic start_frame_at(frame item, realtime when);
    if (when - RMII_PERIOD > $realtime) #(when - RMII_PERIOD - $realtime);
    @(posedge clk_rmii);
    send(item);
  endtask

  // One frame on every port from its own slot, each at its own start
  task automatic launch_edge_frames(realtime starts[PORTS]);
    for (int port = 0; port < PORTS; port++) begin
      edge_frames[port] = slot_frame(port, port, 64);
      edge_frames[port].optional_mask = edge_frames[port].good_mask;
      edge_frames[port].gap_cycles    = 0;
    end
    for (int port = 0; port < PORTS; port++) begin
      fork
        automatic int index = port;
        start_frame_at(edge_frames[index], starts[index]);
      join_none
    end
  endtask

  task automatic wait_edge_frames();
    for (int port = 0; port < PORTS; port++) begin
      while (edge_frames[port] == null || !edge_frames[port].sent) @(negedge clk_rmii);
    end
    wait_quiet(2000.0);
  endtask

  task automatic read_rx_counters(output int frames[PORTS], output int errors[PORTS]);
    logic [31:0] data;
    for (int port = 0; port < PORTS; port++) begin
      read_register(port_register(port, RX_FRAMES), data);
      frames[port] = int'(data);
      read_register(port_register(port, RX_ERRORS), data);
      errors[port] = int'(data);
    end
  endtask

  // Once one port has taken its frame, every later start must be taken too
  task automatic check_monotone(bit taken[PORTS], realtime reference, string what);
    for (int port = 1; port < PORTS; port++) begin
      if (taken[port-1] && !taken[port]) begin
        board.error($sformatf("%s: frame starting %0.1f ns after the reset was ignored, one at %0.1f ns taken",
                              what, edge_frames[port].send_start - reference,
                              edge_frames[port-1].send_start - reference));
      end
    end
  endtask

  // Waits for the negative clk_core edge after rising edge number `cycle`
  task automatic wait_core_cycle(longint cycle);
    while (core_cycles < cycle) @(negedge clk_core);
  endtask

  // Starts a transfer so that its request clock rises 2 ns after rising clk_core edge `cycle`
  task automatic request_at(longint cycle, realtime request_offset);
    longint  lead  = longint'($ceil((request_offset - 2.0 + period_ns / 2.0) / period_ns));
    realtime delay = real'(lead) * period_ns - request_offset + 2.0 - period_ns / 2.0;
    if (core_cycles > cycle - lead) board.error($sformatf("request for core cycle %0d set too late", cycle));
    wait_core_cycle(cycle - lead);
    #(delay);
  endtask

  function automatic longint next_request_cycle(realtime request_offset);
    return core_cycles + longint'($ceil(request_offset / period_ns)) + 4;
  endfunction

  // ==========================================================================
  // Test: reset edges
  // ==========================================================================

  // rst_n at its minimum length from the power-up state, frames starting on
  // every port around its rise, and the first SPI frame as soon as it is high
  task automatic pin_reset_edges();
    realtime fall = 5.0 + real'(random_range(0, 19999)) / 1000.0;
    realtime rise = fall + RESET_PIN_MIN_NS;
    realtime starts[PORTS];
    int      frames[PORTS];
    int      errors[PORTS];

    for (int port = 0; port < PORTS; port++) starts[port] = rise + (port - 3) * RMII_PERIOD;
    launch_edge_frames(starts);
    #(fall - $realtime);
    rst_n = 1'b0;
    #(RESET_PIN_MIN_NS);
    rst_n = 1'b1;
    reset_seen = 1'b1;
    output_timing_on = 1'b0;
    note_core_reset();

    write_register(REG_PD_RESERVE, 300);
    expect_register(REG_PD_RESERVE, 300, "PD_RESERVE from the first frame after rst_n");
    expect_register(REG_ID, CHIP_ID, "ID after rst_n at its minimum length");
    wait_edge_frames();
    wait_init("rst_n at its minimum length");

    // Init is not complete, so every frame is ignored and counted nowhere
    read_rx_counters(frames, errors);
    for (int port = 0; port < PORTS; port++) begin
      if (frames[port] != 0 || errors[port] != 0) begin
        board.error($sformatf("port %0d counted a frame starting %0.1f ns after rst_n rose (%0d good, %0d bad)",
                              port, edge_frames[port].send_start - rise, frames[port], errors[port]));
      end
    end
    write_register(REG_PD_RESERVE, PD_RESERVE_RESET);
  endtask

  // A soft reset of the given bits, with frames starting on every port from
  // before its earliest end to the given span after it. The table is empty
  // afterwards, so a frame that is taken counts as a dropped miss.
  task automatic soft_reset_edges(logic [1:0] bits, realtime span, string what,
                                  output bit taken[PORTS], output realtime reset_end);
    realtime starts[PORTS];
    int      frames[PORTS];
    int      errors[PORTS];

    fork
      write_register(REG_SOFT_RESET, 32'(bits));
      begin
        @(u_host.requested);
        reset_end = u_host.request_time + SOFT_RESET_CYCLES * period_ns;
        for (int port = 0; port < PORTS; port++) begin
          starts[port] = reset_end - 2.0 * RMII_PERIOD + port * span / (PORTS - 1);
        end
        launch_edge_frames(starts);
      end
    join
    note_core_reset();
    expect_status(SPI_DONE, $sformatf("%s write", what));
    wait_edge_frames();
    wait_init(what);

    read_rx_counters(frames, errors);
    for (int port = 0; port < PORTS; port++) begin
      taken[port] = frames[port] != 0;
      if (frames[port] > 1 || errors[port] != 0) begin
        board.error($sformatf("%s: port %0d counted %0d good and %0d bad frames from one frame", what,
                              port, frames[port], errors[port]));
      end

      // The port judges a frame at its SFD, and init cannot be done yet
      if (taken[port] && edge_frames[port].send_start + SFD_OFFSET_NS < reset_end + INIT_MIN_CYCLES * period_ns) begin
        board.error($sformatf("%s: port %0d took a frame whose SFD came %0.1f ns after the minimum length, before init can be complete",
                              what, port, edge_frames[port].send_start + SFD_OFFSET_NS - reset_end));
      end
    end
    check_monotone(taken, reset_end, what);
    for (int port = 0; port < PORTS; port++) begin
      if (taken[port]) begin
        $display("%s: first frame taken starts %0.1f ns after the minimum length", what,
                 edge_frames[port].send_start - reset_end);
        break;
      end
    end
  endtask

  // The RMII side takes frames again when its reset ends, with the table kept.
  // Three interleaved rounds put a frame start in every clk_rmii cycle around the end.
  task automatic rmii_reset_edges();
    int      rounds = 3;
    int      frames_before[PORTS];
    int      errors_before[PORTS];
    int      frames[PORTS];
    int      errors[PORTS];
    int      taken_count[PORTS];
    realtime reset_end;
    realtime starts[PORTS];
    bit      taken[PORTS];

    read_rx_counters(frames_before, errors_before);
    taken_count = '{default: 0};
    for (int round = 0; round < rounds; round++) begin
      fork
        write_register(REG_SOFT_RESET, 32'h2);
        begin
          @(u_host.requested);
          reset_end = u_host.request_time + SOFT_RESET_CYCLES * period_ns;
          for (int port = 0; port < PORTS; port++) begin
            starts[port] = reset_end + (rounds * port + round - 4) * RMII_PERIOD;
          end
          launch_edge_frames(starts);
        end
      join
      wait_edge_frames();

      for (int port = 0; port < PORTS; port++) begin
        frame item = edge_frames[port];
        taken[port] = item.received_mask != 0;
        if (taken[port]) taken_count[port]++;
        if (taken[port] && item.received_mask != item.good_mask) begin
          board.error($sformatf("RMII soft reset: frame from port %0d left only on %02h", port,
                                item.received_mask));
        end
        if (taken[port] && item.send_start < reset_end) begin
          board.error($sformatf("RMII soft reset: port %0d took a frame starting %0.1f ns after the request, within the minimum length",
                                port, item.send_start - u_host.request_time));
        end
      end
      check_monotone(taken, reset_end, "RMII soft reset");
      if (!taken[PORTS-1]) begin
        board.error($sformatf("RMII soft reset: a frame starting %0.1f ns after the request was ignored",
                              edge_frames[PORTS-1].send_start - u_host.request_time));
      end
      for (int port = 0; port < PORTS; port++) begin
        if (taken[port]) begin
          $display("RMII soft reset round %0d: first frame taken starts %0.1f ns after the request",
                   round, edge_frames[port].send_start - u_host.request_time);
          break;
        end
      end
    end

    read_rx_counters(frames, errors);
    for (int port = 0; port < PORTS; port++) begin
      if (frames[port] - frames_before[port] != taken_count[port] || errors[port] != errors_before[port]) begin
        board.error($sformatf("RMII soft reset: port %0d counted %0d good and %0d bad frames, %0d taken",
                              port, frames[port] - frames_before[port], errors[port] - errors_before[port],
                              taken_count[port]));
      end
    end
  endtask

  task automatic test_reset_edges();
    int      slots[$] = '{0, 1, 2, 3, 4, 5, 6, 7};
    bit      taken[PORTS];
    realtime reset_end;
    realtime init_span = (INIT_LIMIT_CYCLES + RELEASE_SLACK_CYCLES) * period_ns + 4.0 * RMII_PERIOD;
    realtime end_span  = RELEASE_SLACK_CYCLES * period_ns + 4.0 * RMII_PERIOD;

    pin_reset_edges();

    // Core soft reset: ignored until init is done, taken once it is
    soft_reset_edges(2'b01, init_span, "core soft reset", taken, reset_end);
    if (!taken[PORTS-1]) begin
      board.error($sformatf("core soft reset: frame starting %0.1f ns after the minimum length ignored",
                            edge_frames[PORTS-1].send_start - reset_end));
    end

    // Core soft reset alone with a start in each clk_rmii cycle around its end, and
    // both soft resets together over the release allowance. Init is not complete
    // for any of these starts.
    for (int both = 0; both < 2; both++) begin
      string what = both ? "core and RMII soft resets" : "core soft reset at its end";
      soft_reset_edges(both ? 2'b11 : 2'b01, both ? end_span : (PORTS - 1) * RMII_PERIOD, what, taken,
                       reset_end);
      for (int port = 0; port < PORTS; port++) begin
        if (taken[port]) begin
          board.error($sformatf("%s: frame starting %0.1f ns after the minimum length taken before init",
                                what, edge_frames[port].send_start - reset_end));
        end
      end
    end

    reload(slots);
    rmii_reset_edges();
    probe(slots, "reset edges");
    expect_free_cells("after the reset edges");
  endtask

  // ==========================================================================
  // Test: reset during an SPI transfer
  // ==========================================================================

  // rst_n falls at the given time after the request clock. The host lets go
  // of its frame first, as it must, and starts a new one once rst_n is high.
  task automatic spi_reset_point(bit read, realtime offset);
    logic [31:0] data;
    logic [7:0]  status;

    fork
      if (read) u_host.read(REG_PD_RESERVE, data, status);
      else u_host.write(REG_PD_RESERVE, 300);
      begin
        @(u_host.requested);
        #(offset - 1.0);
        u_host.abort = 1'b1;
        #(1.0);
        rst_n = 1'b0;
        #(RESET_PIN_MIN_NS);
        rst_n = 1'b1;
        note_core_reset();
      end
    join
    u_host.abort = 1'b0;
    expect_register(REG_PD_RESERVE, PD_RESERVE_RESET,
                    $sformatf("PD_RESERVE after rst_n %0.1f ns into a %s", offset, read ? "read" : "write"));
  endtask

  // Every core cycle of a write's handshake up to the read wait bound, then
  // every half SPI clock of a read's wait and status clocks
  task automatic test_reset_spi();
    int handshake_cycles = int'($ceil(READ_WAIT_CLOCKS * SPI_PERIOD / period_ns));

    start_chip();
    for (int cycle = 0; cycle <= handshake_cycles; cycle += (cycle < 48) ? 1 : 4) begin
      request_at(next_request_cycle(SPI_WRITE_REQUEST), SPI_WRITE_REQUEST);
      spi_reset_point(1'b0, 2.0 + cycle * period_ns);
    end
    for (int half = 0; half < 2 * (READ_WAIT_CLOCKS + 2); half++) begin
      spi_reset_point(1'b1, SPI_PERIOD / 4.0 + half * SPI_PERIOD / 2.0);
    end
    wait_init("rst_n during SPI transfers");
    expect_register(REG_ID, CHIP_ID, "ID after rst_n during SPI transfers");
  endtask

  // ==========================================================================
  // Test: end of BIST
  // ==========================================================================

  localparam int BIST_PORT = 3;

  task automatic wait_bist_done(string what);
    logic [31:0] data;
    for (int attempt = 0; attempt < 40; attempt++) begin
      read_register(REG_STATUS, data);
      if (data[2] && !data[1]) return;
    end
    board.error($sformatf("%s: BIST done not seen", what));
  endtask

  // Starts BIST with its request in a known core cycle and returns that cycle
  task automatic start_bist_at(output longint start);
    write_register(shaper_register(BIST_PORT, 0, SHAPER_BURST), 32'h1234);
    start = next_request_cycle(SPI_WRITE_REQUEST);
    request_at(start, SPI_WRITE_REQUEST);
    write_register(REG_CONTROL, 32'h1);
  endtask

  // A port register read that lands the given number of cycles after the start
  task automatic bist_read_point(longint offset, output logic [7:0] status);
    longint      start;
    logic [31:0] data;

    start_bist_at(start);
    request_at(start + offset, SPI_READ_REQUEST);
    u_host.read(shaper_register(BIST_PORT, 0, SHAPER_BURST), data, status);
    if (status == SPI_DONE && data != 32'hFFFF) begin
      board.error($sformatf("SHAPER_BURST read %0d cycles after the BIST start returned %08h, expected its reset value",
                            offset, data));
    end
    if (status != SPI_DONE && status != SPI_REFUSED) begin
      board.error($sformatf("port register read %0d cycles after the BIST start returned status %02h",
                            offset, status));
    end
    wait_bist_done("port register read at the end of BIST");
  endtask

  task automatic bist_write_point(longint offset, logic [31:0] value, logic [7:0] expected);
    longint     start;
    logic [7:0] status;

    start_bist_at(start);
    request_at(start + offset, SPI_WRITE_REQUEST);
    write_register(shaper_register(BIST_PORT, 0, SHAPER_BURST), value);
    u_host.status(status);
    for (int attempt = 0; attempt < 4 && status == SPI_PENDING; attempt++) u_host.status(status);
    wait_bist_done("port register write at the end of BIST");
    if (status != expected) begin
      board.error($sformatf("port register write %0d cycles after the BIST start: status %02h, expected %02h",
                            offset, status, expected));
    end
    expect_register(shaper_register(BIST_PORT, 0, SHAPER_BURST), (expected == SPI_DONE) ? value : 32'hFFFF,
                    $sformatf("SHAPER_BURST written %0d cycles after the BIST start", offset));
  endtask

  // The BIST length is fixed while every port is idle, so a bisection finds the
  // first cycle in which a port register request is served
  task automatic test_bist_edges();
    longint      step = longint'($ceil(7800.0 / period_ns));
    longint      refused = 0;
    longint      served = 0;
    longint      start;
    logic [7:0]  status;
    logic [31:0] data;
    realtime     end_time;
    realtime     starts[PORTS];
    int          frames[PORTS];
    int          errors[PORTS];
    bit          taken[PORTS];

    // Reads one frame apart, then a bisection of the last step
    write_register(REG_IRQ_ENABLE, 32'h0);
    start_bist_at(start);
    for (longint offset = step; offset < 40 * step; offset += step) begin
      request_at(start + offset, SPI_READ_REQUEST);
      u_host.read(shaper_register(BIST_PORT, 0, SHAPER_BURST), data, status);
      if (status == SPI_DONE) begin
        served = offset;
        break;
      end
      if (status != SPI_REFUSED) board.error($sformatf("port register read during BIST: status %02h", status));
      refused = offset;
    end
    if (served == 0) begin
      board.error("port register reads still refused long after the BIST start");
      return;
    end
    wait_bist_done("first BIST of the bisection");

    while (served - refused > 1) begin
      longint middle = (served + refused) / 2;
      bist_read_point(middle, status);
      if (status == SPI_DONE) served = middle;
      else refused = middle;
    end
    $display("first port register request served %0d core cycles after the BIST start request", served);

    // A write in the first served cycle takes effect, one a cycle earlier does not
    bist_write_point(served, 32'h0ABC, SPI_DONE);
    bist_write_point(refused, 32'h0DEF, SPI_REFUSED);

    // Frames starting around the end are ignored or taken whole, and taken a little later
    start_bist_at(start);
    wait_core_cycle(start + served - 100);
    end_time = $realtime + 100.0 * period_ns - period_ns / 2.0;
    for (int port = 0; port < PORTS - 1; port++) starts[port] = end_time + (port - 3) * RMII_PERIOD;
    starts[PORTS-1] = end_time + RELEASE_SLACK_CYCLES * period_ns + RMII_PERIOD;
    launch_edge_frames(starts);
    wait_edge_frames();
    wait_bist_done("BIST with frames at its end");
    read_rx_counters(frames, errors);
    for (int port = 0; port < PORTS; port++) begin
      taken[port] = frames[port] != 0;
      if (frames[port] > 1 || errors[port] != 0) begin
        board.error($sformatf("end of BIST: port %0d counted %0d good and %0d bad frames from one frame", port,
                              frames[port], errors[port]));
      end

      // A request one cycle earlier was refused, so BIST was still running here
      if (taken[port] && edge_frames[port].send_start + SFD_OFFSET_NS < end_time) begin
        board.error($sformatf("end of BIST: port %0d took a frame whose SFD came %0.1f ns before the first served request",
                              port, end_time - edge_frames[port].send_start - SFD_OFFSET_NS));
      end
    end
    $display("end of BIST: frames taken %p, starts from %0.1f ns", taken, edge_frames[0].send_start - end_time);
    check_monotone(taken, end_time, "end of BIST");
    if (!taken[PORTS-1]) board.error("end of BIST: a frame starting well after the end was ignored");
    expect_free_cells("after the end of BIST");

    for (int kind = 0; kind < 3; kind++) bist_with_reset(kind);
  endtask

  // Core soft reset, RMII soft reset or rst_n while BIST runs
  task automatic bist_with_reset(int kind);
    logic [31:0] data;
    int          slots[$] = '{0, 10};
    string       names[3] = '{"core soft reset", "RMII soft reset", "rst_n"};

    write_register(REG_CONTROL, 32'h1);
    #(real'(random_range(5000, 40000)));
    if (kind == 2) begin
      rst_n = 1'b0;
      #(RESET_PIN_MIN_NS);
      rst_n = 1'b1;
      note_core_reset();
    end else begin
      write_register(REG_SOFT_RESET, (kind == 0) ? 32'h1 : 32'h2);
      if (kind == 0) note_core_reset();
      expect_status(SPI_DONE, $sformatf("%s write during BIST", names[kind]));
    end

    // The RMII soft reset leaves BIST running to its end, the others end it
    if (kind == 1) begin
      wait_bist_done("RMII soft reset during BIST");
      read_register(REG_STATUS, data);
      if (data[3:0] != 4'b1101) board.error($sformatf("STATUS %08h after BIST with an RMII soft reset", data));
      write_register(REG_IRQ_STATUS, 32'h1);
    end else begin
      wait_init($sformatf("%s during BIST", names[kind]));
      expect_register(REG_STATUS, 32'h1, $sformatf("STATUS after a %s during BIST", names[kind]));
      expect_register(REG_CONTROL, 32'h0, $sformatf("CONTROL after a %s during BIST", names[kind]));
      expect_register(REG_IRQ_STATUS, 32'h0, $sformatf("IRQ_STATUS after a %s during BIST", names[kind]));
    end
    reload(slots);
    probe(slots, $sformatf("%s during BIST", names[kind]));
    expect_free_cells($sformatf("after a %s during BIST", names[kind]));
  endtask

  // ==========================================================================
  // Test: BIST hold during a jabber
  // ==========================================================================

  localparam int JABBER_PORTS      = 4;
  localparam int JABBER_BYTES      = 1950;
  localparam int JABBER_TRIES      = 3;
  localparam int JABBER_SLOT       = 6;
  localparam int BIST_WAIT_CYCLES  = 16384;

  // A port whose rmii_crs_dv stays high is never idle, so BIST waits its whole
  // limit and then holds the datapath while the frame crosses the receive FIFO.
  // Ports 0 to 3 start one clk_rmii cycle apart, and each try puts the BIST
  // start a third of a clk_rmii cycle later against them, so over the tries the
  // hold falls in every core cycle of a byte time.
  task automatic check_bist_jabber();
    logic [31:0] data;
    frame        probes[JABBER_PORTS];

    for (int trial = 0; trial < JABBER_TRIES; trial++) begin
      frame    jabbers[JABBER_PORTS];
      realtime reference;
      realtime edge_time;
      realtime target;
      realtime offset;
      realtime best_error = RMII_PERIOD;
      longint  edge_cycle;
      longint  start = 0;
      bit      done  = 1'b0;

      for (int port = 0; port < JABBER_PORTS; port++) begin
        jabbers[port] = plain_frame(port, KIND_OTHER_ETHERTYPE, 0, 0, JABBER_BYTES);
        jabbers[port].gap_cycles = 0;
        fork
          automatic int index = port;
          start_frame_at(jabbers[index], $realtime + 100.0 + index * RMII_PERIOD);
        join_none
      end
      while (jabbers[0].progress == 0) @(negedge clk_rmii);
      reference = jabbers[0].send_start;

      // The core edge 23 cycles on lies 200 ns later, so one of 23 edges sits
      // within half a nanosecond of the wanted place in the clk_rmii cycle
      @(posedge clk_core);
      edge_time  = $realtime;
      edge_cycle = core_cycles;
      target     = trial * RMII_PERIOD / JABBER_TRIES;
      for (int step = 700; step < 723; step++) begin
        real error;
        offset = edge_time + step * period_ns - reference;
        offset = offset - RMII_PERIOD * $floor(offset / RMII_PERIOD);
        error  = offset - target;
        if (error < 0.0) error = -error;
        if (error > RMII_PERIOD / 2.0) error = RMII_PERIOD - error;
        if (error < best_error) begin
          best_error = error;
          start      = edge_cycle + step;
        end
      end
      request_at(start, SPI_WRITE_REQUEST);
      fork
        write_register(REG_CONTROL, 32'h1);
        begin
          #((BIST_WAIT_CYCLES + RELEASE_SLACK_CYCLES) * period_ns);
          if (jabbers[JABBER_PORTS-1].sent) board.error("a jabber ended before the BIST wait limit");
        end
      join

      // Drain limit, March C- and init
      #(80000.0);
      for (int attempt = 0; attempt < 20 && !done; attempt++) begin
        read_register(REG_STATUS, data);
        done = data[2] && !data[1];
      end
      if (!done) board.error($sformatf("BIST with a jabber, try %0d: BIST done not seen", trial));
      if (data[3:0] != 4'b1101) begin
        board.error($sformatf("BIST with a jabber, try %0d: STATUS %08h", trial, data));
      end
      expect_register(REG_BIST_RESULT, 0, "BIST_RESULT after a jabber");
      write_register(REG_IRQ_STATUS, 32'h1);

      // The rest of each jabber began before the hold, so it is ignored
      for (int port = 0; port < JABBER_PORTS; port++) begin
        while (!jabbers[port].sent) @(negedge clk_rmii);
      end
      wait_quiet(2000.0);
      // A jabber taken after BIST would be oversize, so it could count only as an error
      for (int port = 0; port < JABBER_PORTS; port++) begin
        expect_register(port_register(port, RX_ERRORS), 0, $sformatf("RX_ERRORS %0d after a jabber", port));
      end
    end

    load_slot(JABBER_SLOT);
    for (int port = 0; port < JABBER_PORTS; port++) begin
      probes[port] = slot_frame(port, JABBER_SLOT, 64);
      send(probes[port]);
    end
    wait_quiet(3000.0);
    board.account("BIST with a jabber");
    expect_free_cells("after BIST with a jabber");
  endtask

  // ==========================================================================
  // Test: capture mode
  // ==========================================================================

  localparam int FRAME_DIBITS   = 4 * (8 + 64);

  // Length of the last rmii_tx_en pulse of each port, in dibits. Test mode routes
  // the scan chains out on the even rmii_txd pins, so only rmii_tx_en is judged there.
  int tx_dibits   [PORTS] = '{default: 0};
  int last_dibits [PORTS] = '{default: 0};

  always @(negedge phy_clock) begin
    for (int port = 0; port < PORTS; port++) begin
      if (rmii_tx_en[port] === 1'b1) begin
        tx_dibits[port]++;
      end else if (tx_dibits[port] != 0) begin
        last_dibits[port] = tx_dibits[port];
        tx_dibits[port]   = 0;
      end
    end
  end

  // The mode changes while both clocks are low, which keeps the clock muxes free of
  // glitches. Only outside test mode does spi_cs_n high clear the SPI frame logic, so
  // the host leaves it high for two SPI clocks before its next frame.
  task automatic set_test_mode(bit value);
    do @(negedge clk_core); while (clk_rmii);
    test_mode   = value;
    phy_on_core = value;
    #(200.0);
  endtask

  // Capture mode (scan_en low) clocks every domain from clk_core and forwards frames
  task automatic check_capture_mode();
    int start_counts[PORTS];

    load_slot(MULTICAST_SLOT);
    board.allow_truncated = 1'b1;
    set_test_mode(1'b1);
    for (int ingress = 0; ingress < PORTS; ingress++) begin
      frame item = slot_frame(ingress, MULTICAST_SLOT, 64);
      item.optional_mask = item.good_mask;
      start_counts = tx_count;
      send(item);
      wait_quiet(500.0);
      for (int port = 0; port < PORTS; port++) begin
        int frames   = tx_count[port] - start_counts[port];
        int expected = (port == ingress) ? 0 : 1;
        if (frames != expected || (expected == 1 && last_dibits[port] != FRAME_DIBITS)) begin
          board.error($sformatf("test mode: port %0d sent %0d frames from port %0d, last %0d dibits",
                                port, frames, ingress, last_dibits[port]));
        end
      end
    end
    set_test_mode(1'b0);
    board.allow_truncated = 1'b0;
  endtask

  // ==========================================================================
  // Test: pin reset in capture mode
  // ==========================================================================

  // A tester changes rst_n with clk_core stopped. In test mode the pin reset reaches
  // every unit directly and must clear the frame in flight without any clock edge.
  task automatic capture_reset(int stop_cycles);
    frame item = slot_frame(0, MULTICAST_SLOT, 64);
    frame after;
    int   limit = 2000;

    // Own destination address, which keeps a stale word from matching the probe
    item.data[5] = 8'hA5;
    repeat (4) void'(item.data.pop_back());
    append_fcs(item.data);
    item.optional_mask    = item.good_mask;
    item.stomp_mask       = item.good_mask;
    board.allow_stomp     = 1'b1;
    board.allow_truncated = 1'b1;

    // Stop the clock a set number of cycles into the copies
    set_test_mode(1'b1);
    send(item);
    while (rmii_tx_en[1] !== 1'b1 && limit > 0) begin
      @(negedge clk_core);
      limit--;
    end
    if (limit == 0) board.error("test mode: multicast copy never started on port 1");
    repeat (stop_cycles + 1) @(posedge clk_core);
    core_hold = 1'b1;
    @(negedge clk_core);

    rst_n = 1'b0;
    #(200.0);
    rst_n = 1'b1;
    note_core_reset();
    #(period_ns);
    core_hold = 1'b0;

    // Init runs in test mode, then the functional clocks return without a reset
    wait_quiet(500.0);
    repeat (700) @(posedge clk_core);
    set_test_mode(1'b0);
    board.allow_stomp     = 1'b0;
    board.allow_truncated = 1'b0;

    wait_init("pin reset in test mode");
    load_slot(MULTICAST_SLOT);
    after = slot_frame(0, MULTICAST_SLOT, 64);
    send(after);
    wait_quiet(3000.0);
    if (after.received_mask != after.good_mask) begin
      board.error($sformatf("probe after a test-mode pin reset at cycle %0d left on %02h",
                            stop_cycles, after.received_mask));
    end
  endtask

  task automatic check_capture_resets();
    int first = 0;
    int last  = 15;

    void'($value$plusargs("stop_first=%d", first));
    void'($value$plusargs("stop_last=%d", last));
    load_slot(MULTICAST_SLOT);
    for (int stop = first; stop <= last; stop++) capture_reset(stop);
    expect_free_cells("after pin resets in test mode");
  endtask

  // ==========================================================================
  // Test: shaped multicast
  // ==========================================================================

  localparam logic [31:0] SHAPED_COMID = 32'h0009_0000;

  // The copies of a multicast MD frame start in one core cycle, and each start takes
  // its bucket below the burst. Ports with equal shaper settings therefore count their
  // ticks in step. One frame per tick leaves ports 1 to 7, and every copy must start
  // within one clk_rmii cycle of the copy on port 1.
  task automatic check_shaper_step();
    frame    items[$];
    realtime tick_ns = TICK_CYCLES * period_ns;
    realtime offset;
    int      frames  = 8;

    load_entry(SHAPED_COMID, 12'h000, 8'hFE, 1, 0);
    for (int port = 1; port < PORTS; port++) begin
      write_register(shaper_register(port, 0, SHAPER_RATE), 64);
      write_register(shaper_register(port, 0, SHAPER_BURST), 0);
    end

    for (int number = 0; number < frames; number++) begin
      frame item = plain_frame(0, KIND_MD, SHAPED_COMID, 0, 64);
      item.good_mask     = 8'hFE;
      item.traffic_class = 1;
      item.queue         = 0;
      items.push_back(item);
      send(item);
    end
    wait_quiet(1.5 * tick_ns);
    board.account("shaped multicast");

    foreach (items[index]) begin
      for (int port = 2; port < PORTS; port++) begin
        if (!items[index].received_mask[1] || !items[index].received_mask[port]) continue;
        offset = items[index].tx_start[port] - items[index].tx_start[1];
        if (offset > RMII_PERIOD + 1.0 || offset < -RMII_PERIOD - 1.0) begin
          board.error($sformatf("shaped copy %0d left port %0d %0.1f ns after port 1", index, port,
                                offset));
        end
      end
    end

    for (int port = 1; port < PORTS; port++) begin
      write_register(shaper_register(port, 0, SHAPER_RATE), 'hFFFF);
      write_register(shaper_register(port, 0, SHAPER_BURST), 'hFFFF);
    end
    expect_free_cells("after shaped multicast");
  endtask

  // ==========================================================================
  // Test: frame starts around the shaper tick
  // ==========================================================================

  localparam logic [31:0] TICK_COMID  = 32'h0009_0100;
  localparam int          TICK_PORT   = 7;
  localparam int          TICK_FRAMES = 8;

  // Launch of frame k after the first, in clk_rmii cycles, close to tick k of the
  // first start. A tick is 445.2 clk_rmii cycles, so the starts fall at different
  // fractions of a core cycle from the tick, and one of them meets the tick cycle.
  localparam int TICK_OFFSETS [TICK_FRAMES] = '{446, 891, 1336, 1781, 2226, 2672, 3117, 3562};

  // At rate 0 the bucket only falls, so the burst lets exactly TICK_FRAMES + 1 frames
  // start, whenever they meet the tick, and the next one must wait.
  task automatic check_tick_starts();
    frame    items[$];
    frame    held;
    realtime tick_ns  = TICK_CYCLES * period_ns;
    int      previous = 0;

    load_entry(TICK_COMID, 12'h000, 8'h01 << TICK_PORT, 1, 0);
    write_register(shaper_register(TICK_PORT, 0, SHAPER_RATE), 0);
    write_register(shaper_register(TICK_PORT, 0, SHAPER_BURST), 64 * TICK_FRAMES);

    // A frame is 288 clk_rmii cycles and the next one is held for the rest
    for (int number = 0; number <= TICK_FRAMES; number++) begin
      frame item = plain_frame(0, KIND_MD, TICK_COMID, 0, 64);
      item.good_mask     = 8'h01 << TICK_PORT;
      item.traffic_class = 1;
      item.queue         = 0;
      if (number > 0) begin
        item.hold_cycles = TICK_OFFSETS[number-1] - previous - 289;
        previous         = TICK_OFFSETS[number-1];
      end
      items.push_back(item);
      send(item);
    end
    held = plain_frame(0, KIND_MD, TICK_COMID, 0, 64);
    held.good_mask     = 8'h01 << TICK_PORT;
    held.traffic_class = 1;
    held.queue         = 0;
    send(held);

    wait_sent(held);
    wait_quiet(2.0 * tick_ns);
    foreach (items[index]) begin
      if (!items[index].received_mask[TICK_PORT]) begin
        board.error($sformatf("frame %0d of the tick sweep held with the bucket at or above 0", index));
      end
    end
    if (held.received_mask[TICK_PORT]) board.error("frame started with the bucket below 0 after the tick sweep");

    // A new burst releases the held frame
    write_register(shaper_register(TICK_PORT, 0, SHAPER_RATE), 'hFFFF);
    write_register(shaper_register(TICK_PORT, 0, SHAPER_BURST), 'hFFFF);
    wait_received(held, TICK_PORT, 3000.0);
    wait_quiet(2000.0);
    board.account("starts around the shaper tick");
    expect_free_cells("after the tick sweep");
  endtask

  // ==========================================================================
  // Test: RMII soft reset with a frame queued
  // ==========================================================================

  localparam logic [31:0] QUEUED_COMID   = 32'h000B_0000;
  localparam int          QUEUED_INGRESS = 3;
  localparam int          QUEUED_EGRESS  = 6;
  localparam int          LONG_BYTES     = 300;
  localparam int          LONG_DIBITS    = 4 * (8 + LONG_BYTES);
  localparam int          MIN_GAP_CYCLES = 48;

  // rmii_tx_en pulses of every port, sampled where the PHYs sample them
  realtime tx_rises [PORTS][$];
  realtime tx_falls [PORTS][$];
  int      tx_gaps  [PORTS][$];
  int      tx_low   [PORTS] = '{default: 1000};

  always @(negedge phy_clock) begin
    for (int port = 0; port < PORTS; port++) begin
      if (rmii_tx_en[port] === 1'b1) begin
        if (tx_low[port] != 0) begin
          tx_rises[port].push_back($realtime + RMII_PERIOD / 2.0);
          tx_gaps[port].push_back(tx_low[port]);
        end
        tx_low[port] = 0;
      end else begin
        if (tx_low[port] == 0) tx_falls[port].push_back($realtime + RMII_PERIOD / 2.0);
        tx_low[port]++;
      end
    end
  end

  // Time from the SOFT_RESET request clock to the fall of rmii_tx_en in a frame
  realtime rmii_reset_delay = 0.0;
  bit      rmii_reset_timed = 1'b0;

  function automatic frame queued_frame(int length, int ingress = QUEUED_INGRESS);
    frame item = plain_frame(ingress, KIND_MD, QUEUED_COMID, 0, length);
    item.good_mask     = 8'h01 << QUEUED_EGRESS;
    item.traffic_class = 1;
    item.queue         = 0;
    return item;
  endfunction

  // The RMII side is reset so that rmii_tx_en would fall `lead` dibits before the
  // natural end of a 300-byte frame, or -lead cycles into the gap after it, while a
  // 64-byte frame waits behind it. The long frame may be cut. The queued one must
  // leave whole after the reset, after a full gap, and count once.
  task automatic rmii_reset_queued(int lead, ref int tx_frames);
    logic [31:0] data;
    frame        long_frame = queued_frame(LONG_BYTES);
    frame        short_frame = queued_frame(64);
    int          pulse = tx_rises[QUEUED_EGRESS].size();
    realtime     sent_time;
    realtime     natural_end;
    realtime     request;
    realtime     fall;
    string       what;

    long_frame.optional_mask = long_frame.good_mask;
    long_frame.stomp_mask    = long_frame.good_mask;
    send(long_frame);
    send(short_frame);
    sent_time = $realtime;
    while (tx_rises[QUEUED_EGRESS].size() <= pulse) begin
      @(negedge clk_rmii);
      if ($realtime - sent_time > 80000.0) begin
        board.error($sformatf("RMII soft reset check: the %0d-byte frame never started on port %0d",
                              LONG_BYTES, QUEUED_EGRESS));
        return;
      end
    end

    // The write's request clock comes a fixed time after chip select falls
    natural_end = tx_rises[QUEUED_EGRESS][pulse] + LONG_DIBITS * RMII_PERIOD;
    request     = natural_end - lead * RMII_PERIOD - rmii_reset_delay;
    if (request - SPI_WRITE_REQUEST < $realtime) begin
      board.error($sformatf("RMII soft reset %0d dibits before the end set too late", lead));
    end else begin
      #(request - SPI_WRITE_REQUEST - $realtime);
    end
    write_register(REG_SOFT_RESET, 32'h2);
    wait_received(short_frame, QUEUED_EGRESS, 40000.0);
    wait_quiet(1500.0);

    if (tx_falls[QUEUED_EGRESS].size() <= pulse) begin
      board.error("RMII soft reset check: the long frame never ended");
      return;
    end
    fall = tx_falls[QUEUED_EGRESS][pulse];
    if (lead > 0 && fall < natural_end && !rmii_reset_timed) begin
      rmii_reset_delay = fall - u_host.request_time;
      rmii_reset_timed = 1'b1;
      $display("RMII soft reset: rmii_tx_en falls %0.1f ns after the SOFT_RESET request clock",
               rmii_reset_delay);
    end
    if (lead > 0) begin
      what = $sformatf("RMII soft reset %0d dibits before the end of a %0d-byte frame on port %0d (cut %0d dibits short)",
                       lead, LONG_BYTES, QUEUED_EGRESS, int'((natural_end - fall) / RMII_PERIOD));
    end else begin
      what = $sformatf("RMII soft reset %0d cycles into the gap after a %0d-byte frame on port %0d",
                       -lead, LONG_BYTES, QUEUED_EGRESS);
    end

    // The queued frame, its gap and the count of both
    if (!short_frame.received_mask[QUEUED_EGRESS]) begin
      board.error($sformatf("%s: the queued 64-byte frame (ident %0d) never left whole, %0d rmii_tx_en pulses after the long frame",
                            what, short_frame.ident, tx_rises[QUEUED_EGRESS].size() - pulse - 1));
      short_frame.optional_mask = short_frame.good_mask;
    end else if (tx_gaps[QUEUED_EGRESS].size() > pulse + 1
                 && tx_gaps[QUEUED_EGRESS][pulse+1] < MIN_GAP_CYCLES) begin
      board.error($sformatf("%s: the queued frame started after %0d clk_rmii cycles with rmii_tx_en low, at least %0d required",
                            what, tx_gaps[QUEUED_EGRESS][pulse+1], MIN_GAP_CYCLES));
    end
    read_register(port_register(QUEUED_EGRESS, TX_FRAMES), data);
    if (int'(data) - tx_frames != 2) begin
      board.error($sformatf("%s: TX_FRAMES %0d counted %0d frames, expected 2", what, QUEUED_EGRESS,
                            int'(data) - tx_frames));
    end
    tx_frames = int'(data);
  endtask

  task automatic check_rmii_reset_queue();
    logic [31:0] data;
    int          tx_frames;
    int          cut_leads[2]   = '{150, 40};
    int          end_leads[7]   = '{3, 7, 11, 14, 17, -10, -30};

    load_entry(QUEUED_COMID, 12'h000, 8'h01 << QUEUED_EGRESS, 1, 0);
    read_register(port_register(QUEUED_EGRESS, TX_FRAMES), data);
    tx_frames = int'(data);
    board.allow_truncated = 1'b1;

    // Cuts well inside the frame also time the reset at the pins
    foreach (cut_leads[index]) rmii_reset_queued(cut_leads[index], tx_frames);
    if (!rmii_reset_timed) board.error("RMII soft reset check: no frame was cut, so the reset was never timed");

    // Resets landing at the end of the frame and in the gap after it
    foreach (end_leads[index]) rmii_reset_queued(end_leads[index], tx_frames);

    board.allow_truncated = 1'b0;
    board.account("RMII soft reset with a frame queued");
    expect_free_cells("after RMII soft resets with a frame queued");
  endtask

  // ==========================================================================
  // Test: RMII soft reset at the start of a queued frame
  // ==========================================================================

  localparam logic [31:0] START_PD_COMID = QUEUED_COMID + 1;
  localparam int      START_FIRST_INGRESS  = 3;
  localparam int      START_SECOND_INGRESS = 4;
  localparam int      START_HOLD_CYCLES    = 16;
  localparam int      START_BYTES          = 64;
  localparam int      START_DIBITS         = 4 * (8 + START_BYTES);
  localparam int      SFD_DIBITS           = 32;
  localparam int      START_CADENCE        = 1206;
  localparam int      START_PHASE_POINTS   = 10;
  localparam realtime START_NEAR_LEADS [2] = '{50.0, 46.0};
  localparam realtime START_LEAD_FIRST     = 4.0 * RMII_PERIOD;
  localparam realtime START_LEAD_LAST      = 1.0 * RMII_PERIOD;
  localparam realtime START_LEAD_STEP      = 5.0;

  realtime core_rise_time = 0.0;
  longint  rmii_falls     = 0;

  always @(posedge clk_core) core_rise_time = $realtime;
  always @(negedge clk_rmii) rmii_falls++;

  function automatic realtime core_phase(realtime when);
    realtime phase = when - core_rise_time;
    while (phase >= period_ns) phase -= period_ns;
    while (phase < 0.0) phase += period_ns;
    return phase;
  endfunction

  // Exact rmii_tx_en falls, since a reset can clear the pin between clk_rmii edges
  realtime    tx_en_falls    [PORTS][$];
  logic [7:0] tx_en_previous = '0;

  always @(rmii_tx_en) begin
    for (int port = 0; port < PORTS; port++) begin
      if (tx_en_previous[port] === 1'b1 && rmii_tx_en[port] !== 1'b1) tx_en_falls[port].push_back($realtime);
    end
    tx_en_previous = rmii_tx_en;
  end

  // Dibits of a pulse whose first dibit the link partner samples at `rise`,
  // counted at the partner's rising clk_rmii edges
  function automatic int partner_dibits(int port, realtime rise);
    foreach (tx_en_falls[port][index]) begin
      if (tx_en_falls[port][index] > rise - RMII_PERIOD) begin
        return int'($floor((tx_en_falls[port][index] - rise) / RMII_PERIOD + 0.001)) + 1;
      end
    end
    return 0;
  endfunction

  // Cycles from the first rmii_tx_en rise of a pair to the second, with no reset
  int     start_spacing = START_DIBITS + MIN_GAP_CYCLES;
  longint start_launch  = 0;

  // Two frames for QUEUED_EGRESS arrive together on two ports, so the second is
  // started in the core while the first is on the wire. The SOFT_RESET request
  // clock comes `lead` ns before the link partner samples the second frame's
  // first preamble dibit. The second frame must leave whole after the reset, or
  // have had its SFD on the pins before the reset cut it. Lead 0 sends the pair
  // without a reset.
  task automatic rmii_reset_start_point(realtime lead, int extra_bytes = 0);
    frame    first  = plain_frame(START_FIRST_INGRESS, KIND_PD, START_PD_COMID, 0, START_BYTES + extra_bytes);
    frame    second = queued_frame(START_BYTES, START_SECOND_INGRESS);
    int      pulse  = tx_rises[QUEUED_EGRESS].size();
    int      last;
    int      cut_dibits = 0;
    realtime due;
    realtime request;
    string   what;

    // Pairs start START_CADENCE cycles apart, or whole tens of cycles later, so
    // the second frame's start moves by about 1 ns against clk_core each time
    if (start_launch == 0) start_launch = rmii_falls + 1;
    while (start_launch <= rmii_falls) start_launch += 10;
    while (rmii_falls < start_launch) @(negedge clk_rmii);
    #(1.0);
    first.good_mask    = 8'h01 << QUEUED_EGRESS;
    second.hold_cycles = START_HOLD_CYCLES;
    send(first);
    send(second);
    start_launch += START_CADENCE;
    while (tx_rises[QUEUED_EGRESS].size() <= pulse) begin
      @(negedge clk_rmii);
      if (rmii_falls > start_launch) begin
        board.error($sformatf("RMII reset at a frame start: the first frame never started on port %0d",
                              QUEUED_EGRESS));
        return;
      end
    end
    due = tx_rises[QUEUED_EGRESS][pulse] + (start_spacing + 4 * extra_bytes) * RMII_PERIOD;

    if (lead == 0.0) begin
      wait_received(second, QUEUED_EGRESS, 20000.0);
      if (!second.received_mask[QUEUED_EGRESS] || tx_rises[QUEUED_EGRESS].size() != pulse + 2) begin
        board.error("RMII reset at a frame start: the pair without a reset did not leave as two frames");
        return;
      end
      if (tx_rises[QUEUED_EGRESS][pulse+1] - due > 1.0 || due - tx_rises[QUEUED_EGRESS][pulse+1] > 1.0) begin
        board.error($sformatf("RMII reset at a frame start: queued frame started %0.1f ns after the first, expected %0.1f ns",
                              tx_rises[QUEUED_EGRESS][pulse+1] - tx_rises[QUEUED_EGRESS][pulse], start_spacing * RMII_PERIOD));
      end
      return;
    end

    // The write's request clock comes a fixed time after chip select falls
    request = due - lead;
    if (request - SPI_WRITE_REQUEST < $realtime) begin
      board.error($sformatf("RMII reset %0.1f ns before a queued frame's start set too late", lead));
      return;
    end
    #(request - SPI_WRITE_REQUEST - $realtime);
    write_register(REG_SOFT_RESET, 32'h2);
    wait_received(second, QUEUED_EGRESS, request + 9000.0 - $realtime);
    if (tx_busy[QUEUED_EGRESS]) wait_quiet(500.0);

    // The first pulse after the first frame belongs to the second
    last = tx_rises[QUEUED_EGRESS].size() - 1;
    if (last > pulse + 1 || (last == pulse + 1 && !second.received_mask[QUEUED_EGRESS])) begin
      cut_dibits = partner_dibits(QUEUED_EGRESS, tx_rises[QUEUED_EGRESS][pulse+1]);
    end
    $display("POINT %0.2f %0.2f %0d %0d", lead, core_phase(due), second.received_mask[QUEUED_EGRESS], cut_dibits);
    what = $sformatf("RMII soft reset requested %0.1f ns (%0.3f clk_rmii cycles) before a queued frame's first dibit, %0.2f ns after clk_core rose",
                     lead, lead / RMII_PERIOD, core_phase(due));

    if (second.received_mask[QUEUED_EGRESS]) begin
      if (cut_dibits >= SFD_DIBITS) begin
        board.error($sformatf("%s: the frame left its SFD and %0d dibits, then was sent again whole",
                              what, cut_dibits));
      end
      if (tx_gaps[QUEUED_EGRESS][last] < MIN_GAP_CYCLES) begin
        board.error($sformatf("%s: the frame was resent after %0d clk_rmii cycles with rmii_tx_en low, at least %0d required",
                              what, tx_gaps[QUEUED_EGRESS][last], MIN_GAP_CYCLES));
      end
    end else begin
      if (cut_dibits < SFD_DIBITS) begin
        board.error($sformatf("%s: the frame (ident %0d) left %0d preamble dibits without its SFD and was never sent",
                              what, second.ident, cut_dibits));
      end
      second.optional_mask = second.good_mask;
    end
  endtask

  // The request is densest 2.3 to 2.5 clk_rmii cycles ahead, where the reset
  // reaches the RMII side as the transmitter's start acknowledgement reaches the
  // core, and there it is tried at ten phases of clk_core
  task automatic check_rmii_reset_start();
    logic [31:0] data;
    int          tx_frames;
    int          points = 0;

    load_entry(QUEUED_COMID, 12'h000, 8'h01 << QUEUED_EGRESS, 1, 0);
    load_entry(START_PD_COMID, 12'h000, 8'h01 << QUEUED_EGRESS, 0, 0);
    start_launch = 0;
    rmii_reset_start_point(0.0);
    wait_quiet(1000.0);
    read_register(port_register(QUEUED_EGRESS, TX_FRAMES), data);
    tx_frames = int'(data);
    board.allow_truncated = 1'b1;

    start_launch = 0;
    foreach (START_NEAR_LEADS[index]) begin
      for (int phase = 0; phase < START_PHASE_POINTS; phase++) begin
        rmii_reset_start_point(START_NEAR_LEADS[index], points % 5);
        points++;
      end
    end
    for (realtime lead = START_LEAD_FIRST; lead >= START_LEAD_LAST - 0.001; lead -= START_LEAD_STEP) begin
      rmii_reset_start_point(lead, points % 5);
      points++;
    end
    wait_quiet(1000.0);

    board.allow_truncated = 1'b0;
    read_register(port_register(QUEUED_EGRESS, TX_FRAMES), data);
    if (int'(data) - tx_frames != 2 * points) begin
      board.error($sformatf("RMII resets at a queued frame's start: TX_FRAMES %0d counted %0d frames over %0d points, expected %0d",
                            QUEUED_EGRESS, int'(data) - tx_frames, points, 2 * points));
    end
    board.account("RMII soft reset at the start of a queued frame");
    expect_free_cells("after RMII soft resets at the start of a queued frame");
  endtask

  // ==========================================================================
  // Test: descriptor FIFO depth
  // ==========================================================================

  localparam logic [31:0] DEPTH_COMID   = 32'h000C_0000;
  localparam int          DEPTH_EGRESS  = 4;
  localparam int          DEPTH_FRAMES  = 10;
  localparam int          FIFO_DEPTH    = 8;
  localparam int          FIFOS         = MSG_QUEUES + 1;
  localparam int          DEPTH_LONG    = 1;
  localparam int          DEPTH_MD_INGRESS [3] = '{2, 3, 5};
  localparam int          FULL_BYTES    = 1522;
  localparam int          FULL_CELLS    = 24;

  function automatic string fifo_name(int fifo);
    return (fifo == 0) ? "PD" : $sformatf("MD queue %0d", fifo - 1);
  endfunction

  function automatic frame depth_frame(int ingress, int fifo, int length);
    frame item = plain_frame(ingress, (fifo == 0) ? KIND_PD : KIND_MD, DEPTH_COMID + fifo, 0, length);
    item.good_mask     = 8'h01 << DEPTH_EGRESS;
    item.traffic_class = (fifo == 0) ? 0 : 1;
    item.queue         = (fifo == 0) ? 0 : fifo - 1;
    return item;
  endfunction

  task automatic read_counter(int port, logic [7:0] offset, output int value);
    logic [31:0] data;
    read_register(port_register(port, offset), data);
    value = int'(data);
  endtask

  function automatic string counter_name(logic [7:0] offset);
    case (offset)
      RX_FRAMES: return "RX_FRAMES";
      RX_ERRORS: return "RX_ERRORS";
      DROPS:     return "DROPS";
      default:   return "TX_FRAMES";
    endcase
  endfunction

  task automatic expect_counter(int port, logic [7:0] offset, int base, int added, string what);
    int value;
    read_counter(port, offset, value);
    if (value - base != added) begin
      board.error($sformatf("%s: %s %0d counted %0d, expected %0d", what, counter_name(offset), port,
                            value - base, added));
    end
  endtask

  // Discards leave no trace at the pins, so the free count is polled
  task automatic wait_free_cells(realtime limit_ns, string what);
    logic [31:0] data;
    realtime     start = $realtime;
    read_register(REG_FREE_CELLS, data);
    while (data != CELLS && $realtime - start < limit_ns) read_register(REG_FREE_CELLS, data);
    if (data != CELLS) board.error($sformatf("%s: FREE_CELLS %0d, expected %0d", what, data, CELLS));
  endtask

  task automatic set_shaper(int port, int queue, int rate, int burst);
    write_register(shaper_register(port, queue, SHAPER_RATE), rate);
    write_register(shaper_register(port, queue, SHAPER_BURST), burst);
  endtask

  // Port DEPTH_EGRESS is kept from sending while frames for each of its FIFOs
  // arrive. Its shapers hold every MD queue at rate 0 after one frame each, and a
  // full-size PD frame from port 1 keeps its wire busy while PD frames from port 0
  // queue behind it. FIFO 0 is PD, FIFO 1 + q is MD queue q.
  task automatic check_fifo_depth();
    logic [31:0] data;
    frame        items[FIFOS][$];
    frame        long_frame;
    int          drops_egress;
    int          drops_ingress[FIFOS];
    int          tx_frames;
    int          refused = DEPTH_FRAMES - FIFO_DEPTH;

    write_register(REG_PD_RESERVE, PD_RESERVE_RESET);
    for (int fifo = 0; fifo < FIFOS; fifo++) begin
      load_entry(DEPTH_COMID + fifo, 12'h000, 8'h01 << DEPTH_EGRESS, fifo != 0, (fifo == 0) ? 0 : fifo - 1);
    end

    // Each MD queue sends one frame and then holds
    for (int queue = 0; queue < MSG_QUEUES; queue++) begin
      set_shaper(DEPTH_EGRESS, queue, 0, 0);
      send(depth_frame(0, queue + 1, 64));
    end
    wait_quiet(2000.0);

    read_counter(DEPTH_EGRESS, DROPS, drops_egress);
    read_counter(DEPTH_EGRESS, TX_FRAMES, tx_frames);
    read_counter(0, DROPS, drops_ingress[0]);
    for (int queue = 0; queue < MSG_QUEUES; queue++) read_counter(DEPTH_MD_INGRESS[queue], DROPS, drops_ingress[queue+1]);

    // The PD frames reach their decisions while the long frame is on the wire
    long_frame = depth_frame(DEPTH_LONG, 0, FULL_BYTES);
    send(long_frame);
    for (int number = 0; number < DEPTH_FRAMES; number++) begin
      for (int fifo = 0; fifo < FIFOS; fifo++) begin
        frame item = depth_frame((fifo == 0) ? 0 : DEPTH_MD_INGRESS[fifo-1], fifo, 64);
        item.optional_mask = item.good_mask;
        if (number == 0 && fifo == 0) item.hold_cycles = 400;
        items[fifo].push_back(item);
        send(item);
      end
    end
    wait_quiet(2000.0);

    // Eight of each held or sent, two of each refused
    if (!long_frame.received_mask[DEPTH_EGRESS]) board.error("descriptor FIFO depth: the long PD frame was not sent");
    read_register(REG_FREE_CELLS, data);
    if (int'(data) != CELLS - MSG_QUEUES * FIFO_DEPTH) begin
      board.error($sformatf("%0d frames for each of %0d MD queues held by the shapers of port %0d: FREE_CELLS %0d, expected %0d",
                            DEPTH_FRAMES, MSG_QUEUES, DEPTH_EGRESS, data, CELLS - MSG_QUEUES * FIFO_DEPTH));
    end
    read_register(port_register(DEPTH_EGRESS, DROPS), data);
    if (int'(data) - drops_egress != FIFOS * refused) begin
      board.error($sformatf("%0d frames for each of %0d FIFOs of busy port %0d: DROPS %0d counted %0d, expected %0d",
                            DEPTH_FRAMES, FIFOS, DEPTH_EGRESS, DEPTH_EGRESS, int'(data) - drops_egress, FIFOS * refused));
    end
    for (int fifo = 0; fifo < FIFOS; fifo++) begin
      int ingress = (fifo == 0) ? 0 : DEPTH_MD_INGRESS[fifo-1];
      expect_counter(ingress, DROPS, drops_ingress[fifo], refused,
                     $sformatf("%0d frames for the %s FIFO of busy port %0d", DEPTH_FRAMES, fifo_name(fifo), DEPTH_EGRESS));
    end

    // The held MD frames leave once the shapers are restored
    for (int queue = 0; queue < MSG_QUEUES; queue++) set_shaper(DEPTH_EGRESS, queue, 'hFFFF, 'hFFFF);
    wait_quiet(3000.0);
    for (int fifo = 0; fifo < FIFOS; fifo++) begin
      int          sent = 0;
      logic [15:0] which = '0;
      foreach (items[fifo][index]) begin
        if (items[fifo][index].received_mask[DEPTH_EGRESS]) begin
          sent++;
          which[index] = 1'b1;
        end
      end
      if (which != 16'((1 << FIFO_DEPTH) - 1)) begin
        board.error($sformatf("%s FIFO of port %0d: %0d of %0d frames sent (frames %03h), expected the first %0d",
                              fifo_name(fifo), DEPTH_EGRESS, sent, DEPTH_FRAMES, which, FIFO_DEPTH));
      end
    end
    read_register(port_register(DEPTH_EGRESS, TX_FRAMES), data);
    if (int'(data) - tx_frames != FIFOS * FIFO_DEPTH + 1) begin
      board.error($sformatf("port %0d after full FIFOs: TX_FRAMES counted %0d, expected %0d", DEPTH_EGRESS,
                            int'(data) - tx_frames, FIFOS * FIFO_DEPTH + 1));
    end
    board.account("descriptor FIFO depth");
    expect_free_cells("after the descriptor FIFO depth");
  endtask

  // ==========================================================================
  // Test: frames for disabled ports
  // ==========================================================================

  localparam logic [31:0] HELD_COMID         = 32'h000D_0000;
  localparam logic [31:0] HELD_MD_COMID      = 32'h000D_0100;
  localparam int          HELD_FIRST_PORT    = 5;
  localparam int          HELD_PORTS         = 3;
  localparam int          HELD_INGRESS_PORTS = 4;
  localparam int          HELD_FRAMES        = 8 * HELD_PORTS;
  localparam int          OPEN_EGRESS        = 1;
  localparam int          OPEN_BYTES         = 1000;
  localparam int          DISCARD_FRAMES     = 4;
  localparam int          DISCARD_LONG       = 4;
  localparam int          DISCARD_RATE       = 64;

  // ComId HELD_COMID + p carries PD and HELD_MD_COMID + p MD to port p alone.
  // Copies for a disabled port are refused at their decision and counted at both
  // ends, and what a port holds is discarded when it is disabled.
  task automatic check_disabled_hold();
    frame    open_frame;
    frame    long_frame;
    frame    first_md;
    frame    late_md;
    frame    discarded[$];
    int      drops[PORTS];
    int      tx_frames[PORTS];
    realtime tick_ns = TICK_CYCLES * period_ns;

    write_register(REG_PD_RESERVE, PD_RESERVE_RESET);
    load_entry(HELD_COMID + OPEN_EGRESS, 12'h000, 8'h01 << OPEN_EGRESS, 0, 0);
    load_entry(HELD_MD_COMID + HELD_FIRST_PORT, 12'h000, 8'h01 << HELD_FIRST_PORT, 1, 0);
    for (int port = HELD_FIRST_PORT; port < HELD_FIRST_PORT + HELD_PORTS; port++) begin
      load_entry(HELD_COMID + port, 12'h000, 8'h01 << port, 0, 0);
      write_register(port_register(port, PORT_CONTROL), 0);
    end
    for (int port = 0; port < PORTS; port++) begin
      read_counter(port, DROPS, drops[port]);
      read_counter(port, TX_FRAMES, tx_frames[port]);
    end

    // Full-size PD frames for disabled ports are never stored or sent
    for (int number = 0; number < HELD_FRAMES; number++) begin
      int   egress = HELD_FIRST_PORT + number % HELD_PORTS;
      frame item   = plain_frame(number % HELD_INGRESS_PORTS, KIND_PD, HELD_COMID + egress, 0, FULL_BYTES);
      send(item);
    end
    wait_quiet(2000.0);
    expect_free_cells("after PD frames for disabled ports");
    for (int port = 0; port < HELD_INGRESS_PORTS; port++) begin
      expect_counter(port, DROPS, drops[port], HELD_FRAMES / HELD_INGRESS_PORTS,
                     "PD frames whose only port was disabled");
    end
    for (int port = HELD_FIRST_PORT; port < HELD_FIRST_PORT + HELD_PORTS; port++) begin
      expect_counter(port, DROPS, drops[port], HELD_FRAMES / HELD_PORTS, "PD copies for a disabled port");
      expect_counter(port, TX_FRAMES, tx_frames[port], 0, "PD copies for a disabled port");
    end

    // PD between enabled ports
    open_frame = plain_frame(0, KIND_PD, HELD_COMID + OPEN_EGRESS, 0, OPEN_BYTES);
    open_frame.good_mask = 8'h01 << OPEN_EGRESS;
    send(open_frame);
    wait_quiet(2000.0);
    for (int port = HELD_FIRST_PORT + 1; port < HELD_FIRST_PORT + HELD_PORTS; port++) begin
      write_register(port_register(port, PORT_CONTROL), 1);
    end

    // Port 5 holds MD frames behind its shaper and PD frames behind a long frame
    write_register(port_register(HELD_FIRST_PORT, PORT_CONTROL), 1);
    set_shaper(HELD_FIRST_PORT, 0, 0, 0);
    first_md = plain_frame(2, KIND_MD, HELD_MD_COMID + HELD_FIRST_PORT, 0, 64);
    first_md.good_mask     = 8'h01 << HELD_FIRST_PORT;
    first_md.traffic_class = 1;
    send(first_md);
    for (int number = 0; number < DISCARD_FRAMES; number++) begin
      frame item = plain_frame(2, KIND_MD, HELD_MD_COMID + HELD_FIRST_PORT, 0, 64);
      item.good_mask     = 8'h01 << HELD_FIRST_PORT;
      item.optional_mask = item.good_mask;
      item.traffic_class = 1;
      discarded.push_back(item);
      send(item);
    end
    wait_quiet(2000.0);
    long_frame = plain_frame(DISCARD_LONG, KIND_PD, HELD_COMID + HELD_FIRST_PORT, 0, FULL_BYTES);
    long_frame.good_mask = 8'h01 << HELD_FIRST_PORT;
    send(long_frame);
    for (int number = 0; number < DISCARD_FRAMES; number++) begin
      frame item = plain_frame(0, KIND_PD, HELD_COMID + HELD_FIRST_PORT, 0, 64);
      item.good_mask     = 8'h01 << HELD_FIRST_PORT;
      item.optional_mask = item.good_mask;
      if (number == 0) item.hold_cycles = 400;
      discarded.push_back(item);
      send(item);
    end
    wait_sent(discarded[$]);
    read_counter(HELD_FIRST_PORT, DROPS, drops[HELD_FIRST_PORT]);
    read_counter(HELD_FIRST_PORT, TX_FRAMES, tx_frames[HELD_FIRST_PORT]);

    // The frame on the wire finishes, the queued ones are discarded
    if (!tx_busy[HELD_FIRST_PORT]) board.error("frames for disabled ports: the long PD frame was not on the wire at the disable");
    write_register(port_register(HELD_FIRST_PORT, PORT_CONTROL), 0);
    wait_quiet(2000.0);
    wait_free_cells(200000.0, "after disabling a port with queued frames");
    expect_counter(HELD_FIRST_PORT, DROPS, drops[HELD_FIRST_PORT], 2 * DISCARD_FRAMES,
                   "port 5 disabled with four PD and four MD frames queued");
    expect_counter(HELD_FIRST_PORT, TX_FRAMES, tx_frames[HELD_FIRST_PORT], 1,
                   "port 5 disabled while sending a frame");
    foreach (discarded[index]) begin
      if (discarded[index].received_mask != 0 || discarded[index].stomped_mask != 0) begin
        board.error($sformatf("frame ident %0d queued for port %0d left after the port was disabled",
                              discarded[index].ident, HELD_FIRST_PORT));
      end
    end

    // A discard does not charge the shaper, so one tick lets the next frame go
    write_register(port_register(HELD_FIRST_PORT, PORT_CONTROL), 1);
    write_register(shaper_register(HELD_FIRST_PORT, 0, SHAPER_RATE), DISCARD_RATE);
    late_md = plain_frame(2, KIND_MD, HELD_MD_COMID + HELD_FIRST_PORT, 0, 64);
    late_md.good_mask     = 8'h01 << HELD_FIRST_PORT;
    late_md.traffic_class = 1;
    send(late_md);
    wait_received(late_md, HELD_FIRST_PORT, 6.0 * tick_ns);
    if (!late_md.received_mask[HELD_FIRST_PORT] || late_md.tx_start[HELD_FIRST_PORT] - late_md.send_end > 2.0 * tick_ns) begin
      board.error($sformatf("MD frame after %0d discarded MD frames waited over two shaper ticks at rate %0d on port %0d",
                            DISCARD_FRAMES, DISCARD_RATE, HELD_FIRST_PORT));
    end
    set_shaper(HELD_FIRST_PORT, 0, 'hFFFF, 'hFFFF);
    wait_quiet(2000.0);
    board.account("frames for disabled ports");
    expect_free_cells("after frames for disabled ports");
  endtask

  // ==========================================================================
  // Test: PD copy for a disabled port
  // ==========================================================================

  localparam logic [31:0] MIXED_COMID     = 32'h000E_0000;
  localparam logic [31:0] SINGLE_COMID    = 32'h000E_0001;
  localparam logic [31:0] MD_COMID        = 32'h000E_0100;
  localparam int          MIXED_OPEN      = 1;
  localparam int          MIXED_DISABLED  = 5;
  localparam int          MIXED_RESERVE   = 500;
  localparam int          BACKLOG_FRAMES  = 13;
  localparam int          BACKLOG_INGRESS [5] = '{2, 3, 4, 6, 7};

  // ComId MD_COMID + p carries MD to port p alone
  function automatic frame md_frame(int ingress, int egress, int length);
    frame item = plain_frame(ingress, KIND_MD, MD_COMID + egress, 0, length);
    item.good_mask     = 8'h01 << egress;
    item.traffic_class = 1;
    item.queue         = 0;
    return item;
  endfunction

  // One full-size PD frame from port 0 for ports 1 and 5, with port 5 disabled
  task automatic mixed_mask_frame(string what);
    int   drops_ingress;
    int   drops_disabled;
    int   tx_disabled;
    frame item = plain_frame(0, KIND_PD, MIXED_COMID, 0, FULL_BYTES);

    item.good_mask = 8'h01 << MIXED_OPEN;
    read_counter(0, DROPS, drops_ingress);
    read_counter(MIXED_DISABLED, DROPS, drops_disabled);
    read_counter(MIXED_DISABLED, TX_FRAMES, tx_disabled);
    send(item);
    wait_quiet(2000.0);
    if (!item.received_mask[MIXED_OPEN]) begin
      board.error($sformatf("%s: PD frame ident %0d for enabled port %0d and disabled port %0d not sent whole on port %0d",
                            what, item.ident, MIXED_OPEN, MIXED_DISABLED, MIXED_OPEN));
      item.optional_mask = item.good_mask;
    end
    expect_counter(MIXED_DISABLED, DROPS, drops_disabled, 1, what);
    expect_counter(MIXED_DISABLED, TX_FRAMES, tx_disabled, 0, what);
    expect_counter(0, DROPS, drops_ingress, 0, what);
  endtask

  task automatic check_disabled_copy();
    logic [31:0] data;
    frame        backlog[$];
    int          held[PORTS] = '{default: 0};
    int          drops[PORTS];
    int          tx_frames[PORTS];

    load_entry(MIXED_COMID, 12'h000, (8'h01 << MIXED_OPEN) | (8'h01 << MIXED_DISABLED), 0, 0);
    load_entry(SINGLE_COMID, 12'h000, 8'h01 << MIXED_OPEN, 0, 0);
    load_entry(MD_COMID + 6, 12'h000, 8'h40, 1, 0);
    load_entry(MD_COMID + 7, 12'h000, 8'h80, 1, 0);
    write_register(port_register(MIXED_DISABLED, PORT_CONTROL), 0);

    // Idle buffer with the reserve just below it
    write_register(REG_PD_RESERVE, MIXED_RESERVE);
    expect_free_cells("before a PD frame for an enabled and a disabled port");
    mixed_mask_frame($sformatf("idle buffer, PD_RESERVE %0d", MIXED_RESERVE));
    write_register(REG_PD_RESERVE, PD_RESERVE_RESET);
    expect_free_cells("after a PD frame for an enabled and a disabled port");

    // Ports 6 and 7 send one short MD frame each, then their shapers hold the rest
    set_shaper(6, 0, 0, 0);
    set_shaper(7, 0, 0, 0);
    send(md_frame(2, 6, 64));
    send(md_frame(3, 7, 64));
    wait_quiet(2000.0);

    // Thirteen full-size frames fill the buffer down to the reserve and no further
    for (int number = 0; number < BACKLOG_FRAMES; number++) begin
      int   ingress = BACKLOG_INGRESS[number % 5];
      int   egress  = (ingress == 6) ? 7 : (ingress == 7) ? 6 : ((ingress + number / 5) % 2 == 0) ? 6 : 7;
      frame item    = md_frame(ingress, egress, FULL_BYTES);
      item.optional_mask = item.good_mask;
      held[egress]++;
      backlog.push_back(item);
      send(item);
    end
    wait_quiet(2000.0);
    read_register(REG_FREE_CELLS, data);
    if (int'(data) != CELLS - BACKLOG_FRAMES * FULL_CELLS) begin
      board.error($sformatf("MD backlog of %0d frames held by the shapers of ports 6 and 7: FREE_CELLS %0d, expected %0d",
                            BACKLOG_FRAMES, data, CELLS - BACKLOG_FRAMES * FULL_CELLS));
    end
    mixed_mask_frame($sformatf("MD backlog at FREE_CELLS %0d, PD_RESERVE %0d", data, PD_RESERVE_RESET));

    // Disabling ports 6 and 7 discards the backlog
    for (int port = 6; port < PORTS; port++) begin
      read_counter(port, DROPS, drops[port]);
      read_counter(port, TX_FRAMES, tx_frames[port]);
    end
    write_register(port_register(6, PORT_CONTROL), 0);
    write_register(port_register(7, PORT_CONTROL), 0);
    wait_free_cells(400000.0, "MD backlog discarded by disabling ports 6 and 7");
    for (int port = 6; port < PORTS; port++) begin
      set_shaper(port, 0, 'hFFFF, 'hFFFF);
      write_register(port_register(port, PORT_CONTROL), 1);
      expect_counter(port, DROPS, drops[port], held[port], "MD backlog discarded at the disable");
      expect_counter(port, TX_FRAMES, tx_frames[port], 0, "MD backlog discarded at the disable");
    end
    foreach (backlog[index]) begin
      if (backlog[index].received_mask != 0 || backlog[index].stomped_mask != 0) begin
        board.error($sformatf("MD backlog frame ident %0d left after its port was disabled", backlog[index].ident));
      end
    end
    write_register(port_register(MIXED_DISABLED, PORT_CONTROL), 1);
    wait_quiet(2000.0);
    board.account("PD copy for a disabled port");
    expect_free_cells("after PD copies for a disabled port");
  endtask

  // ==========================================================================
  // Test: queued frames discarded at a disable
  // ==========================================================================

  localparam logic [31:0] FILL_COMID    = 32'h000E_0200;
  localparam logic [31:0] RING_COMID    = 32'h000E_0310;
  localparam int          RING_PORTS    = 5;
  localparam int          FILL_ROUNDS   = 9;
  localparam int          FILL_FIRST    = 5;
  localparam int          FILL_TARGET [PORTS] = '{5, 5, 5, 6, 6, 7, 7, 6};

  // Ports 5 to 7 are overrun with full-size PD frames and then disabled. Their
  // queued frames must go, so that the buffer is free again for PD from ports 0
  // to 4, each to the next. FILL_COMID + p goes to port p alone, RING_COMID + p
  // to the port after p.
  task automatic check_disable_discard();
    frame    fill[$];
    frame    ring[RING_PORTS];
    int      drops[PORTS];
    int      tx_frames[PORTS];
    int      pulses[PORTS];
    realtime disabled[PORTS];

    write_register(REG_PD_RESERVE, PD_RESERVE_RESET);
    for (int port = FILL_FIRST; port < PORTS; port++) load_entry(FILL_COMID + port, 12'h000, 8'h01 << port, 0, 0);
    for (int port = 0; port < RING_PORTS; port++) begin
      load_entry(RING_COMID + port, 12'h000, 8'h01 << ((port + 1) % RING_PORTS), 0, 0);
    end
    for (int port = FILL_FIRST; port < PORTS; port++) begin
      read_counter(port, TX_FRAMES, tx_frames[port]);
      pulses[port] = tx_rises[port].size();
    end

    // Every port sends full-size frames at line rate, three ports to 5 and 6, two to 7
    for (int round = 0; round < FILL_ROUNDS; round++) begin
      for (int port = 0; port < PORTS; port++) begin
        int   egress = FILL_TARGET[port];
        frame item   = plain_frame(port, KIND_PD, FILL_COMID + egress, 0, FULL_BYTES);
        item.good_mask     = 8'h01 << egress;
        item.optional_mask = item.good_mask;
        item.stomp_mask    = item.good_mask;
        fill.push_back(item);
        send(item);
      end
    end

    // Counts once the last frames are past their decisions, then the disables at their end
    while (fill[$].progress < 200) @(negedge clk_rmii);
    for (int port = FILL_FIRST; port < PORTS; port++) read_counter(port, DROPS, drops[port]);
    foreach (fill[index]) wait_sent(fill[index]);
    for (int port = FILL_FIRST; port < PORTS; port++) begin
      write_register(port_register(port, PORT_CONTROL), 0);
      disabled[port] = u_host.request_time;
    end
    wait_quiet(2000.0);
    wait_free_cells(400000.0, "ports 5, 6 and 7 disabled with frames queued");

    // Discarded copies count in DROPS, never in TX_FRAMES, and never leave
    for (int port = FILL_FIRST; port < PORTS; port++) begin
      int value;
      read_counter(port, DROPS, value);
      if (value - drops[port] < 1 || value - drops[port] > FIFO_DEPTH + 1) begin
        board.error($sformatf("port %0d disabled with frames queued: DROPS counted %0d at the disable, expected 1 to %0d",
                              port, value - drops[port], FIFO_DEPTH + 1));
      end
      expect_counter(port, TX_FRAMES, tx_frames[port], tx_rises[port].size() - pulses[port],
                     $sformatf("port %0d disabled with frames queued, against the frames on its pins", port));

      // Only a copy that the scheduler had started may follow the frame on the wire
      for (int index = pulses[port]; index < tx_rises[port].size(); index++) begin
        if (tx_rises[port][index] > disabled[port] + 1000.0
            && (index + 1 < tx_rises[port].size() || tx_gaps[port][index] > MIN_GAP_CYCLES + 2)) begin
          board.error($sformatf("port %0d started a frame %0.0f ns after PORT_CONTROL[0] was cleared, %0d clk_rmii cycles after the frame before",
                                port, tx_rises[port][index] - disabled[port], tx_gaps[port][index]));
        end
      end
    end

    // PD between the enabled ports finds the whole buffer
    for (int port = 0; port < PORTS; port++) read_counter(port, DROPS, drops[port]);
    for (int port = 0; port < RING_PORTS; port++) begin
      ring[port] = plain_frame(port, KIND_PD, RING_COMID + port, 0, FULL_BYTES);
      ring[port].good_mask = 8'h01 << ((port + 1) % RING_PORTS);
      send(ring[port]);
    end
    wait_quiet(2000.0);
    for (int port = 0; port < RING_PORTS; port++) begin
      if (!ring[port].received_mask[(port + 1) % RING_PORTS]) begin
        board.error($sformatf("PD frame from port %0d to port %0d not forwarded whole after ports 5, 6 and 7 were disabled",
                              port, (port + 1) % RING_PORTS));
        ring[port].optional_mask = ring[port].good_mask;
      end
      expect_counter(port, DROPS, drops[port], 0, "PD frames between enabled ports after a disable");
    end

    for (int port = FILL_FIRST; port < PORTS; port++) write_register(port_register(port, PORT_CONTROL), 1);
    wait_quiet(2000.0);
    board.account("queued frames discarded at a disable");
    expect_free_cells("after queued frames discarded at a disable");
  endtask

  // ==========================================================================
  // Test: MD for disabled ports
  // ==========================================================================

  localparam int MD_REFUSED_FRAMES = 16;
  localparam int MD_OPEN_FRAMES    = 3;

  // Rounds of frames from ports 0 to 5, alternately for disabled ports 6 and 7. The
  // thirteenth frame comes alone, so that with the old rule exactly thirteen
  // would be held and the buffer would stop at the reserve.
  localparam int MD_ROUND_SIZES [4] = '{6, 6, 1, 3};

  task automatic check_disabled_md();
    logic [31:0] data;
    frame        refused[$];
    frame        open_frames[MD_OPEN_FRAMES];
    int          sent_from[PORTS] = '{default: 0};
    int          drops[PORTS];
    int          number = 0;

    write_register(REG_PD_RESERVE, PD_RESERVE_RESET);
    for (int port = 6; port < PORTS; port++) begin
      load_entry(MD_COMID + port, 12'h000, 8'h01 << port, 1, 0);
      write_register(port_register(port, PORT_CONTROL), 0);
    end
    load_entry(MD_COMID + 1, 12'h000, 8'h02, 1, 0);
    for (int port = 0; port < PORTS; port++) read_counter(port, DROPS, drops[port]);

    foreach (MD_ROUND_SIZES[round]) begin
      frame last_item;
      for (int port = 0; port < MD_ROUND_SIZES[round]; port++) begin
        int ingress = (round == 3) ? port + 3 : (round == 2) ? 2 : port;
        last_item = md_frame(ingress, (number % 2 == 0) ? 6 : 7, FULL_BYTES);
        last_item.good_mask = 8'h00;
        refused.push_back(last_item);
        sent_from[ingress]++;
        send(last_item);
        number++;
      end
      if (round == 2) wait_sent(last_item);
    end
    wait_quiet(2000.0);

    // Every copy refused and counted at both ends, nothing stored
    read_register(REG_FREE_CELLS, data);
    if (data != CELLS) begin
      board.error($sformatf("%0d MD frames for disabled ports 6 and 7: FREE_CELLS %0d, expected %0d",
                            MD_REFUSED_FRAMES, data, CELLS));
    end
    for (int port = 0; port < PORTS; port++) begin
      int added = (port >= 6) ? MD_REFUSED_FRAMES / 2 : sent_from[port];
      expect_counter(port, DROPS, drops[port], added, $sformatf("%0d MD frames for disabled ports 6 and 7", MD_REFUSED_FRAMES));
    end

    // MD between enabled ports, one frame after another
    read_counter(0, DROPS, drops[0]);
    for (int index = 0; index < MD_OPEN_FRAMES; index++) begin
      open_frames[index] = md_frame(0, 1, FULL_BYTES);
      send(open_frames[index]);
    end
    wait_quiet(2000.0);
    foreach (open_frames[index]) begin
      if (!open_frames[index].received_mask[1]) begin
        board.error($sformatf("MD frame %0d of %0d from port 0 to idle port 1 not forwarded after %0d MD frames for disabled ports 6 and 7 (FREE_CELLS %0d before)",
                              index + 1, MD_OPEN_FRAMES, MD_REFUSED_FRAMES, data));
        open_frames[index].optional_mask = open_frames[index].good_mask;
      end
    end
    expect_counter(0, DROPS, drops[0], 0, "MD frames from port 0 to idle port 1");

    for (int port = 6; port < PORTS; port++) write_register(port_register(port, PORT_CONTROL), 1);
    wait_quiet(2000.0);
    board.account("MD for disabled ports");
    expect_free_cells("after MD for disabled ports");
  endtask

  // ==========================================================================
  // Test: unqueued closes at the minimum gap
  // ==========================================================================

  localparam logic [31:0] CLOSE_MD_COMID = 32'h000E_0410;
  localparam logic [31:0] CLOSE_PD_COMID = 32'h000E_0510;
  localparam int          CLOSE_GAP      = 48;
  localparam int          CLOSE_DISABLED = 7;

  // ComId CLOSE_MD_COMID + p carries MD and CLOSE_PD_COMID + p PD to port p alone
  function automatic frame close_frame(int ingress, int egress, int kind, int length);
    int   comid = ((kind == KIND_MD) ? CLOSE_MD_COMID : CLOSE_PD_COMID) + egress;
    frame item  = plain_frame(ingress, kind, comid, 0, length);
    item.good_mask     = 8'h01 << egress;
    item.traffic_class = (kind == KIND_MD) ? 1 : 0;
    item.queue         = 0;
    return item;
  endfunction

  // Ports 0 to ring - 1 start a full-size MD frame on one clk_rmii edge, and each
  // is followed after the minimum gap by a short frame to the next port of the
  // ring. No full-size frame is queued, so every port's close frees a whole chain
  // while its short frame arrives. A good full-size frame goes to the disabled
  // port, one with a bad FCS to the next port of the ring.
  task automatic unqueued_round(int ring, bit bad_fcs, int md_parity, string what);
    frame long_frames[PORTS];
    frame short_frames[PORTS];
    int   drops[PORTS];
    int   errors[PORTS];

    for (int port = 0; port < PORTS; port++) begin
      read_counter(port, DROPS, drops[port]);
      read_counter(port, RX_ERRORS, errors[port]);
    end

    for (int port = 0; port < ring; port++) begin
      int egress = (port + 1) % ring;
      int kind   = (port % 2 == md_parity) ? KIND_MD : KIND_PD;
      long_frames[port] = close_frame(port, bad_fcs ? egress : CLOSE_DISABLED, KIND_MD, FULL_BYTES);
      long_frames[port].good_mask = 8'h00;
      if (bad_fcs) long_frames[port].data[FULL_BYTES-1] ^= 8'h01;
      short_frames[port] = close_frame(port, egress, kind, random_range(64, 300));
      short_frames[port].gap_cycles = CLOSE_GAP;
    end

    // Both frames of a port are queued together, so every PHY starts on the next edge
    @(posedge clk_rmii);
    for (int port = 0; port < ring; port++) begin
      send(long_frames[port]);
      send(short_frames[port]);
    end
    for (int port = 0; port < ring; port++) wait_sent(short_frames[port]);
    wait_quiet(2000.0);

    // Starts and gaps as driven
    for (int port = 0; port < ring; port++) begin
      realtime skew = long_frames[port].send_start - long_frames[0].send_start;
      realtime gap  = short_frames[port].send_start - long_frames[port].send_end - RMII_PERIOD / 2.0;
      if (skew < -1.0 || skew > 1.0
          || gap < CLOSE_GAP * RMII_PERIOD - 1.0 || gap > CLOSE_GAP * RMII_PERIOD + 1.0) begin
        board.error($sformatf("%s: port %0d started %0.1f ns after port 0 and left a gap of %0.1f ns, expected 0 and %0.1f ns",
                              what, port, skew, gap, CLOSE_GAP * RMII_PERIOD));
      end
    end

    // Every short frame forwarded whole
    for (int port = 0; port < ring; port++) begin
      int egress = (port + 1) % ring;
      if (!short_frames[port].received_mask[egress]) begin
        board.error($sformatf("%s: %0d-byte %s frame ident %0d from port %0d, %0d idle clk_rmii cycles after the full-size frame, not forwarded to port %0d",
                              what, short_frames[port].data.size(), (short_frames[port].kind == KIND_MD) ? "MD" : "PD",
                              short_frames[port].ident, port, CLOSE_GAP, egress));
        short_frames[port].optional_mask = short_frames[port].good_mask;
      end
    end

    // Refused copies count at both ends, bad frames only as errors
    for (int port = 0; port < PORTS; port++) begin
      int dropped = 0;
      if (!bad_fcs && port == CLOSE_DISABLED) dropped = ring;
      if (!bad_fcs && port < ring) dropped = 1;
      expect_counter(port, DROPS, drops[port], dropped, what);
      expect_counter(port, RX_ERRORS, errors[port], (bad_fcs && port < ring) ? 1 : 0, what);
    end
    expect_free_cells($sformatf("after %s", what));
  endtask

  task automatic load_close_entries();
    for (int port = 0; port < PORTS; port++) begin
      load_entry(CLOSE_MD_COMID + port, 12'h000, 8'h01 << port, 1, 0);
      load_entry(CLOSE_PD_COMID + port, 12'h000, 8'h01 << port, 0, 0);
    end
  endtask

  task automatic check_unqueued_close();
    write_register(REG_PD_RESERVE, PD_RESERVE_RESET);
    load_close_entries();
    write_register(port_register(CLOSE_DISABLED, PORT_CONTROL), 0);
    expect_free_cells("before full-size frames closed unqueued");

    unqueued_round(7, 1'b0, 0, "full-size MD frames from ports 0 to 6 for disabled port 7");
    unqueued_round(7, 1'b1, 1, "full-size MD frames with a bad FCS from ports 0 to 6");

    // All eight ports at once
    write_register(port_register(CLOSE_DISABLED, PORT_CONTROL), 1);
    unqueued_round(PORTS, 1'b1, 0, "full-size MD frames with a bad FCS from all eight ports");

    board.account("unqueued closes at the minimum gap");
  endtask

  // ==========================================================================
  // Test: runts after unqueued closes
  // ==========================================================================

  localparam int RUNT_LENGTHS [5]  = '{1, 4, 8, 12, 16};
  localparam int RUNT_TRAIN        = 4;
  localparam int RUNT_NEXT_BYTES   = 64;
  localparam int PREAMBLE_DIBITS   = 32;

  int runt_errors [PORTS];
  int runt_drops  [PORTS];

  // Leading header bytes of a frame, with their FCS where one fits
  function automatic frame runt_frame(int ingress, int length);
    frame item = plain_frame(ingress, KIND_OTHER_UDP, 0, 0, RUNT_NEXT_BYTES);
    if (length > 4) begin
      item.data = item.data[0:length-5];
      append_fcs(item.data);
    end else begin
      item.data = item.data[0:length-1];
    end
    return item;
  endfunction

  function automatic string parity_name(int parity);
    if (parity == 0) return "even";
    return "odd";
  endfunction

  function automatic string train_kind(frame item, int position);
    if (position == 1) return "MD with a bad FCS";
    if (position == 2) return "runt";
    return (item.kind == KIND_MD) ? "MD" : "PD";
  endfunction

  // Every port sends four frames to the next port, each after the minimum gap:
  // a good full-size MD frame, the same with a bad FCS, a runt and a 64-byte
  // frame. The bad frame closes unqueued while the runt arrives, and the runt
  // closes while the 64-byte frame arrives.
  task automatic runt_round(int runt_length, int md_parity);
    frame  trains[PORTS][RUNT_TRAIN];
    int    starts[RUNT_TRAIN];
    int    value;
    string what = $sformatf("%0d-byte runts, 64-byte MD on %s ports", runt_length, parity_name(md_parity));

    for (int port = 0; port < PORTS; port++) begin
      int egress = (port + 1) % PORTS;
      int kind   = (port % 2 == md_parity) ? KIND_MD : KIND_PD;
      trains[port][0] = close_frame(port, egress, KIND_MD, FULL_BYTES);
      trains[port][1] = close_frame(port, egress, KIND_MD, FULL_BYTES);
      trains[port][1].data[FULL_BYTES-1] ^= 8'h01;
      trains[port][1].good_mask = 8'h00;
      trains[port][2] = runt_frame(port, runt_length);
      trains[port][3] = close_frame(port, egress, kind, RUNT_NEXT_BYTES);
      for (int position = 1; position < RUNT_TRAIN; position++) begin
        trains[port][position].gap_cycles = CLOSE_GAP;
      end
    end

    starts[0] = 0;
    for (int position = 1; position < RUNT_TRAIN; position++) begin
      starts[position] = starts[position-1] + PREAMBLE_DIBITS + 4 * trains[0][position-1].data.size()
                         + CLOSE_GAP;
    end

    // Every PHY takes its first frame on the next edge
    @(posedge clk_rmii);
    for (int port = 0; port < PORTS; port++) begin
      for (int position = 0; position < RUNT_TRAIN; position++) send(trains[port][position]);
    end
    for (int port = 0; port < PORTS; port++) wait_sent(trains[port][RUNT_TRAIN-1]);
    wait_quiet(2000.0);

    // Starts as driven, in clk_rmii cycles from the first
    for (int port = 0; port < PORTS; port++) begin
      for (int position = 0; position < RUNT_TRAIN; position++) begin
        realtime offset = trains[port][position].send_start - trains[0][0].send_start;
        if (offset < starts[position] * RMII_PERIOD - 1.0 || offset > starts[position] * RMII_PERIOD + 1.0) begin
          board.error($sformatf("%s: port %0d started frame %0d at cycle %0.2f, expected %0d", what, port,
                                position + 1, offset / RMII_PERIOD, starts[position]));
        end
      end
    end

    // Good frames forwarded whole
    for (int port = 0; port < PORTS; port++) begin
      int egress = (port + 1) % PORTS;
      for (int position = 0; position < RUNT_TRAIN; position += RUNT_TRAIN - 1) begin
        frame item = trains[port][position];
        if (!item.received_mask[egress]) begin
          board.error($sformatf("%s: frame %0d (%0d-byte %s, ident %0d) from port %0d not forwarded to port %0d",
                                what, position + 1, item.data.size(), train_kind(item, position), item.ident,
                                port, egress));
          item.optional_mask = item.good_mask;
        end
      end
    end

    // Bad frame and runt as errors, nothing dropped
    for (int port = 0; port < PORTS; port++) begin
      read_counter(port, RX_ERRORS, value);
      if (value - runt_errors[port] != 2) begin
        board.error($sformatf("%s: RX_ERRORS %0d counted %0d, expected 2 (%0d-byte MD with a bad FCS, %0d-byte runt)",
                              what, port, value - runt_errors[port], FULL_BYTES, runt_length));
      end
      runt_errors[port] = value;

      read_counter(port, DROPS, value);
      if (value != runt_drops[port]) begin
        board.error($sformatf("%s: DROPS %0d counted %0d, expected 0", what, port, value - runt_drops[port]));
      end
      runt_drops[port] = value;
    end
    expect_free_cells($sformatf("after %s", what));
  endtask

  task automatic check_runt_close();
    write_register(REG_PD_RESERVE, 0);
    load_close_entries();
    for (int port = 0; port < PORTS; port++) write_register(port_register(port, PORT_CONTROL), 1);
    expect_free_cells("before runts after unqueued closes");

    for (int port = 0; port < PORTS; port++) begin
      read_counter(port, RX_ERRORS, runt_errors[port]);
      read_counter(port, DROPS, runt_drops[port]);
    end

    foreach (RUNT_LENGTHS[index]) begin
      runt_round(RUNT_LENGTHS[index], 0);
      runt_round(RUNT_LENGTHS[index], 1);
    end

    write_register(REG_PD_RESERVE, PD_RESERVE_RESET);
    board.account("runts after unqueued closes");
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    #(1.0);
    check_reference_frames();
    case (test_name)
      "workload":       test_workload();
      "idle":           test_idle();
      "partial":        test_partial();
      "cut_through":    test_cut_through();
      "table":          test_table();
      "multicast": begin
        test_multicast();
        check_bank_contention();
      end
      "admission": begin
        test_admission();
        check_fifo_depth();
        check_disabled_hold();
        check_disabled_copy();
        check_disable_discard();
        check_disabled_md();
        check_unqueued_close();
        check_runt_close();
      end
      "errors":         test_errors();

      // The bench allows twelve runs, so the newer checks close the runs of their topic
      "shaping": begin
        test_shaping();
        check_shaper_step();
        check_tick_starts();
      end
      "resets": begin
        test_reset_edges();
        test_bist_edges();
        test_resets();
        check_capture_mode();
        check_capture_resets();
        check_rmii_reset_queue();
      end
      "reset_crossing": begin
        test_reset_crossing();
        test_reset_spi();
      end
      "bist": begin
        test_bist();
        check_bist_jabber();
      end

      "shaper_step": begin
        start_chip();
        check_shaper_step();
      end
      "tick_starts": begin
        start_chip();
        check_tick_starts();
      end
      "capture_mode": begin
        start_chip();
        check_capture_mode();
      end
      "capture_reset": begin
        start_chip();
        check_capture_resets();
      end
      "rmii_reset_queue": begin
        start_chip();
        check_rmii_reset_queue();
      end
      "rmii_reset_start": begin
        start_chip();
        check_rmii_reset_start();
      end
      "fifo_depth": begin
        start_chip();
        check_fifo_depth();
      end
      "disabled_hold": begin
        start_chip();
        check_disabled_hold();
      end
      "disabled_copy": begin
        start_chip();
        check_disabled_copy();
      end
      "disable_discard": begin
        start_chip();
        check_disable_discard();
      end
      "disabled_md": begin
        start_chip();
        check_disabled_md();
      end
      "unqueued_close": begin
        start_chip();
        check_unqueued_close();
      end
      "runt_close": begin
        start_chip();
        check_runt_close();
      end
      "bank_contention": begin
        start_chip();
        check_bank_contention();
      end
      "bist_jabber": begin
        start_chip();
        check_bist_jabber();
      end
      "reset_edges":    test_reset_edges();
      "reset_spi":      test_reset_spi();
      "bist_edges": begin
        start_chip();
        test_bist_edges();
      end
      default:          board.error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
