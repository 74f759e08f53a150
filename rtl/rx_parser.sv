// ============================================================================
// rx_parser.sv
// FCS check, header parse and table lookup key
// ============================================================================

module rx_parser
  import chachani_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // Receive FIFO, entries {bad, eof, sof, byte}
  output logic                fifo_read,
  input  logic [10:0]         fifo_data,
  input  logic                fifo_empty,
  input  logic                rmii_down,

  input  logic                port_enable,

  // Stream to the assembler
  output logic                rx_valid,
  output logic [7:0]          rx_data,
  output logic                rx_sof,
  output logic                rx_eof,
  output logic                rx_bad,

  // Lookup
  output logic                lk_req,
  output logic                lk_trdp,
  output logic [KEY_BITS-1:0] lk_key,
  output logic [SET_BITS-1:0] lk_set0,
  output logic [SET_BITS-1:0] lk_set1,
  input  logic                lk_grant,

  // Counter events
  output logic                rx_frame_event,
  output logic                rx_error_event,
  output logic                disabled_drop_event,

  output logic                busy
);

  localparam logic [31:0] CRC_POLYNOMIAL = 32'hEDB88320;
  localparam logic [31:0] CRC_RESIDUE    = 32'hDEBB20E3;

  // Reflected CRC-32, one byte LSB first
  function automatic logic [31:0] crc_update(logic [31:0] crc, logic [7:0] data);
    logic [31:0] value;
    value = crc;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      value = (value >> 1) ^ (CRC_POLYNOMIAL & {32{value[0] ^ data[bit_index]}});
    end
    return value;
  endfunction

  // ==========================================================================
  // Entry decode
  // ==========================================================================

  logic [7:0] entry_byte;
  logic       entry_sof;
  logic       entry_eof;
  logic       entry_bad;

  assign entry_byte = fifo_data[7:0];
  assign entry_sof  = fifo_data[8];
  assign entry_eof  = fifo_data[9];
  assign entry_bad  = fifo_data[10];

  // ==========================================================================
  // Frame state
  // ==========================================================================

  logic                   in_frame;
  logic                   closing;
  logic [7:0]             held_byte;
  logic                   held_sof;
  logic [LENGTH_BITS-1:0] byte_count;
  logic [31:0]            crc;

  logic                   vlan_tagged;
  logic                   ip_active;
  logic [5:0]             ip_index;
  logic                   issued;
  logic [11:0]            vlan;
  logic [23:0]            comid_upper;
  logic [7:0]             comid_lower;

  // ==========================================================================
  // Header checks
  // ==========================================================================

  logic [15:0] field;
  logic        ethertype_at;
  logic        is_vlan_tag;
  logic        is_ipv4;
  logic        parse_fail;
  logic        comid_done;

  assign field        = {held_byte, entry_byte};
  assign ethertype_at = (byte_count == 11'd13) | (vlan_tagged & (byte_count == 11'd17));
  assign is_vlan_tag  = (byte_count == 11'd13) & (field == 16'h8100);
  assign is_ipv4      = field == 16'h0800;

  // UDP ports 17224 (PD) and 17225 (MD) differ only in bit 0
  always_comb begin
    parse_fail = 1'b0;
    if (ethertype_at && !is_vlan_tag && !is_ipv4) parse_fail = 1'b1;
    if (ip_active && ip_index == 6'd0 && entry_byte != 8'h45) parse_fail = 1'b1;
    if (ip_active && ip_index == 6'd9 && entry_byte != 8'd17) parse_fail = 1'b1;
    if (ip_active && ip_index == 6'd23 && field[15:1] != 15'h21A4) parse_fail = 1'b1;
  end

  assign comid_done = ip_active & (ip_index == 6'd39);

  // ==========================================================================
  // Read control
  // ==========================================================================

  logic entry_present;
  logic byte_in_frame;
  logic marker_in_frame;
  logic oversize;
  logic close_now;
  logic frame_ends;
  logic lookup_needed;
  logic lookup_blocked;
  logic pop;
  logic take_byte;
  logic take_marker;
  logic start_frame;
  logic parse_step;

  // Entries outside a frame (the rest of an oversize or refused frame) are
  // read and dropped
  assign entry_present   = ~fifo_empty & ~closing & ~rmii_down;
  assign byte_in_frame   = in_frame & ~entry_eof & ~entry_sof;
  assign marker_in_frame = in_frame & entry_eof;
  assign close_now       = closing | (in_frame & rmii_down);
  assign frame_ends      = close_now | (entry_present & marker_in_frame);

  assign lookup_needed   = in_frame & ~issued
                         & (frame_ends | (entry_present & byte_in_frame & (parse_fail | comid_done)));

  // While a lookup waits for its grant, a frame that has not issued its own
  // is read no further, and neither is the next start of frame, because the
  // key is held in the parse registers. The stall ignores the header compare
  // and the spine's grant, so neither reaches the FIFO read.
  assign lookup_blocked  = in_frame & ~issued & lk_req;

  assign pop             = entry_present & ~lookup_blocked & ~(lk_req & entry_sof);
  assign fifo_read       = pop;

  assign take_byte       = pop & byte_in_frame;
  assign take_marker     = pop & marker_in_frame;
  assign start_frame     = pop & entry_sof & port_enable;
  assign parse_step      = take_byte & ~issued;
  assign oversize        = take_byte & (byte_count == LENGTH_BITS'(MAX_FRAME_BYTES));

  // ==========================================================================
  // Frame tracking
  // ==========================================================================

  logic close_done;

  assign close_done = close_now & ~lookup_blocked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      closing  <= 1'b0;
    end else begin
      if (start_frame) in_frame <= 1'b1;
      else if (take_marker || close_done) in_frame <= 1'b0;

      if (oversize) closing <= 1'b1;
      else if (close_done) closing <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_frame || take_byte) held_byte <= entry_byte;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) held_sof <= 1'b0;
    else if (start_frame || take_byte) held_sof <= start_frame;
  end

  always_ff @(posedge clk) begin
    if (start_frame) byte_count <= 11'd1;
    else if (take_byte) byte_count <= byte_count + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (start_frame) crc <= crc_update(32'hFFFFFFFF, entry_byte);
    else if (take_byte) crc <= crc_update(crc, entry_byte);
  end

  // ==========================================================================
  // Header parse
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vlan_tagged <= 1'b0;
      ip_active   <= 1'b0;
      issued      <= 1'b0;
    end else if (start_frame) begin
      vlan_tagged <= 1'b0;
      ip_active   <= 1'b0;
      issued      <= 1'b0;
    end else begin
      if (parse_step && is_vlan_tag) vlan_tagged <= 1'b1;
      if (parse_step && ethertype_at && is_ipv4) ip_active <= 1'b1;
      if (lookup_needed && !lookup_blocked) issued <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start_frame || (parse_step && ethertype_at)) ip_index <= '0;
    else if (parse_step && ip_active) ip_index <= ip_index + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (start_frame) vlan <= '0;
    else if (parse_step && vlan_tagged && byte_count == 11'd15) vlan <= {held_byte[3:0], entry_byte};
  end

  always_ff @(posedge clk) begin
    if (parse_step && ip_active && ip_index >= 6'd36 && !comid_done) comid_upper <= {comid_upper[15:0], entry_byte};
  end

  // ==========================================================================
  // Lookup request
  // ==========================================================================

  logic                issue;
  logic [KEY_BITS-1:0] key_next;

  assign issue    = lookup_needed & ~lookup_blocked;
  assign key_next = {vlan, comid_upper, entry_byte};
  assign lk_key   = {vlan, comid_upper, comid_lower};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lk_req  <= 1'b0;
      lk_trdp <= 1'b0;
    end else if (issue) begin
      lk_req  <= 1'b1;
      lk_trdp <= take_byte & comid_done;
    end else if (lk_grant) begin
      lk_req  <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      comid_lower <= entry_byte;
      lk_set0     <= set_index0(key_next);
      lk_set1     <= set_index1(key_next);
    end
  end

  // ==========================================================================
  // Stream output
  // ==========================================================================

  // The stream runs one byte behind the FIFO, so the FCS verdict and the end
  // marker reach the last byte before it leaves.
  logic emit;
  logic emit_last;
  logic emit_bad;
  logic runt;
  logic fcs_error;

  assign runt      = byte_count < LENGTH_BITS'(MIN_FRAME_BYTES);
  assign fcs_error = crc != CRC_RESIDUE;
  assign emit_last = close_done | take_marker;
  assign emit_bad  = close_now | entry_bad | runt | fcs_error;
  assign emit      = take_byte | emit_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_valid       <= 1'b0;
      rx_sof         <= 1'b0;
      rx_eof         <= 1'b0;
      rx_bad         <= 1'b0;
      rx_frame_event <= 1'b0;
      rx_error_event <= 1'b0;
    end else begin
      rx_valid       <= emit;
      rx_sof         <= emit & held_sof;
      rx_eof         <= emit_last;
      rx_bad         <= emit_last & emit_bad;
      rx_frame_event <= emit_last & ~emit_bad;
      rx_error_event <= emit_last & emit_bad;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) rx_data <= held_byte;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) disabled_drop_event <= 1'b0;
    else disabled_drop_event <= pop & entry_sof & ~port_enable;
  end

  assign busy = in_frame | closing | lk_req | rx_valid | disabled_drop_event;

endmodule
