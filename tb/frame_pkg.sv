// ============================================================================
// frame_pkg.sv
// Testbench frames, FCS and per-port send queues
// ============================================================================

`timescale 1ns/1ps

package frame_pkg;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int PORTS          = 8;
  localparam int NO_RX_ER       = 'hFFFF;
  localparam int KIND_PD        = 0;
  localparam int KIND_MD        = 1;
  localparam int KIND_OTHER_UDP = 2;
  localparam int KIND_OTHER_ETHERTYPE = 3;

  // Residue 0xC704DD7B in MSB-first order, bit-reversed for this register
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;

  typedef byte unsigned byte_queue_t[$];

  // ==========================================================================
  // Frame
  // ==========================================================================

  class frame;
    byte unsigned data[$];
    int           ident;
    int           ingress;
    int           kind;
    int           comid;
    int           vlan;
    int           traffic_class;
    int           queue;
    int           rx_er_byte    = NO_RX_ER;
    int           gap_cycles    = 48;
    int           hold_cycles   = 0;
    logic [7:0]   good_mask     = 8'h00;
    logic [7:0]   stomp_mask    = 8'h00;
    logic [7:0]   optional_mask = 8'h00;
    logic [7:0]   received_mask = 8'h00;
    logic [7:0]   stomped_mask  = 8'h00;
    int           progress      = 0;
    bit           sent          = 1'b0;
    realtime      send_start;
    realtime      comid_time;
    realtime      send_end;
    realtime      tx_start [PORTS];
    realtime      tx_end   [PORTS];

    function int comid_last_byte();
      return (vlan != 0) ? 57 : 53;
    endfunction
  endclass

  // Frames waiting for each receive pin pair of the switch
  frame send_queue [PORTS][$];

  // Egress activity seen by the PHY models
  bit      output_timing_on = 1'b0;
  bit      tx_busy      [PORTS] = '{default: 1'b0};
  int      tx_count     [PORTS] = '{default: 0};
  realtime tx_starts    [PORTS][$];

  // ==========================================================================
  // FCS
  // ==========================================================================

  function automatic logic [31:0] crc_update(logic [31:0] crc, byte unsigned value);
    crc = crc ^ {24'h0, value};
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      crc = crc[0] ? ((crc >> 1) ^ 32'hEDB88320) : (crc >> 1);
    end
    return crc;
  endfunction

  function automatic logic [31:0] crc_of(const ref byte unsigned data[$], input int count);
    logic [31:0] crc = 32'hFFFFFFFF;
    for (int index = 0; index < count; index++) begin
      crc = crc_update(crc, data[index]);
    end
    return crc;
  endfunction

  function automatic logic [31:0] fcs_of(const ref byte unsigned data[$], input int count);
    return ~crc_of(data, count);
  endfunction

  function automatic void append_fcs(ref byte unsigned data[$]);
    logic [31:0] value = fcs_of(data, data.size());
    for (int index = 0; index < 4; index++) begin
      data.push_back(value[8*index +: 8]);
    end
  endfunction

  function automatic bit fcs_good(const ref byte unsigned data[$]);
    if (data.size() < 4) return 1'b0;
    return crc_of(data, data.size()) == CRC_RESIDUE;
  endfunction

  function automatic bit fcs_stomped(const ref byte unsigned data[$]);
    logic [31:0] value;
    int          count = data.size();
    if (count < 5) return 1'b0;
    value = {data[count-1], data[count-2], data[count-3], data[count-4]};
    return value == crc_of(data, count - 4);
  endfunction

  // ==========================================================================
  // Frame builder
  // ==========================================================================

  function automatic void push16(ref byte unsigned data[$], input int value);
    data.push_back(8'((value >> 8) & 'hFF));
    data.push_back(8'(value & 'hFF));
  endfunction

  function automatic void push32(ref byte unsigned data[$], input int value);
    push16(data, (value >> 16) & 'hFFFF);
    push16(data, value & 'hFFFF);
  endfunction

  function automatic int ip_checksum(const ref byte unsigned data[$], input int first);
    int total = 0;
    for (int index = first; index < first + 20; index += 2) begin
      total += (int'(data[index]) << 8) | int'(data[index+1]);
    end
    while (total >> 16 != 0) total = (total & 'hFFFF) + (total >> 16);
    return (~total) & 'hFFFF;
  endfunction

  // Same layout as the reference model's build_frame
  function automatic frame build_frame(int ingress, int kind, int comid, int vlan, int ident,
                                       int length);
    frame         result = new();
    byte unsigned data[$];
    int           header_bytes;
    int           total_length;
    int           ip_first;
    int           checksum;
    int           destination;

    data = {8'h02, 8'h43, 8'h4E, 8'h00, 8'h00, 8'h00};
    data = {data, 8'h02, 8'h43, 8'h4E, 8'h00, 8'h01, 8'(ingress)};
    if (vlan != 0) begin
      data = {data, 8'h81, 8'h00, 8'((vlan >> 8) & 'h0F), 8'(vlan & 'hFF)};
    end
    push16(data, (kind == KIND_OTHER_ETHERTYPE) ? 'h86DD : 'h0800);
    header_bytes = data.size();

    // IPv4
    total_length = (length - 4 - header_bytes) & 'hFFFF;
    ip_first = data.size();
    data = {data, 8'h45, 8'h00};
    push16(data, total_length);
    push16(data, ident & 'hFFFF);
    data = {data, 8'h40, 8'h00, 8'h40, 8'h11, 8'h00, 8'h00};
    data = {data, 8'd10, 8'd0, 8'd0, 8'(ingress + 1), 8'd10, 8'd0, 8'd1, 8'd0};
    checksum = ip_checksum(data, ip_first);
    data[ip_first+10] = 8'(checksum >> 8);
    data[ip_first+11] = 8'(checksum & 'hFF);

    // UDP
    case (kind)
      KIND_PD: destination = 'h4348;
      KIND_MD: destination = 'h4349;
      default: destination = 'h0050;
    endcase
    data = {data, 8'hC0, 8'(ingress)};
    push16(data, destination);
    push16(data, (total_length - 20) & 'hFFFF);
    push16(data, 0);

    // TRDP header up to the ComId
    push32(data, ident);
    data = {data, 8'h01, 8'h00};
    if (kind == KIND_MD) data = {data, 8'h4D, 8'h6E};
    else data = {data, 8'h50, 8'h64};
    push32(data, comid);

    // Fill, or cut a runt short
    while (data.size() < length - 4) data.push_back(8'((ident * 7 + data.size()) & 'hFF));
    while (data.size() > length - 4) void'(data.pop_back());
    append_fcs(data);

    result.data    = data;
    result.ident   = ident;
    result.ingress = ingress;
    result.kind    = kind;
    result.comid   = comid;
    result.vlan    = vlan;
    return result;
  endfunction

  // Identifier of a received frame (TRDP sequence counter field)
  function automatic int frame_ident(const ref byte unsigned data[$]);
    int first = 42;
    if (data.size() >= 14 && data[12] == 8'h81 && data[13] == 8'h00) first = 46;
    if (data.size() < first + 4) return -1;
    return {data[first], data[first+1], data[first+2], data[first+3]};
  endfunction

endpackage
