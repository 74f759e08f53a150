// ============================================================================
// chachani_pkg.sv
// Switch-wide sizes, formats and register addresses
// ============================================================================

package chachani_pkg;

  // Sizes
  localparam int PORTS            = 8;
  localparam int BANKS            = 8;
  localparam int WAYS             = 2;
  localparam int CELLS            = 512;
  localparam int CELL_BITS        = 9;
  localparam int SET_BITS         = 9;
  localparam int MSG_QUEUES       = 1;
  localparam int QUEUE_DEPTH      = 8;
  localparam int MAX_FRAME_BYTES  = 1522;
  localparam int MIN_FRAME_BYTES  = 64;
  localparam int LENGTH_BITS      = 11;
  localparam int PD_RESERVE_RESET = 192;

  // Reset and timing constants
  localparam int SOFT_RESET_CYCLES = 64;
  localparam int WAKE_HOLD_CYCLES  = 16;
  localparam int SHAPER_TICK_CYCLES = 1024;

  // Key: VLAN ID and ComId
  localparam int KEY_BITS = 44;

  // Table entry bit positions
  localparam int ENTRY_VALID     = 63;
  localparam int ENTRY_COMID_LSB = 31;
  localparam int ENTRY_VLAN_LSB  = 19;
  localparam int ENTRY_MASK_LSB  = 11;
  localparam int ENTRY_CLASS     = 10;
  localparam int ENTRY_QUEUE_LSB = 8;
  localparam int ENTRY_PARITY    = 7;

  // Traffic classes
  localparam logic CLASS_PD = 1'b0;
  localparam logic CLASS_MD = 1'b1;

  // Descriptor of one stored frame
  typedef struct packed {
    logic [CELL_BITS-1:0]   head;
    logic [LENGTH_BITS-1:0] length;
    logic [2:0]             ingress;
  } descriptor_t;

  // Link SRAM word
  //   not last: {3'b0, readers, 1'b0, next}
  //   last:     {bad, 2'b0, readers, 1'b1, 3'b0, bytes_in_cell - 1}
  localparam int LINK_NEXT_LSB    = 0;
  localparam int LINK_LAST        = 9;
  localparam int LINK_READERS_LSB = 10;
  localparam int LINK_BAD         = 15;

  // Global register addresses (byte addresses, 32-bit registers)
  localparam logic [15:0] REG_ID          = 16'h0000;
  localparam logic [15:0] REG_CONTROL     = 16'h0004;
  localparam logic [15:0] REG_STATUS      = 16'h0008;
  localparam logic [15:0] REG_FREE_CELLS  = 16'h000C;
  localparam logic [15:0] REG_PD_RESERVE  = 16'h0010;
  localparam logic [15:0] REG_IRQ_STATUS  = 16'h0014;
  localparam logic [15:0] REG_IRQ_ENABLE  = 16'h0018;
  localparam logic [15:0] REG_SOFT_RESET  = 16'h001C;
  localparam logic [15:0] REG_TABLE_LOW   = 16'h0020;
  localparam logic [15:0] REG_TABLE_HIGH  = 16'h0024;
  localparam logic [15:0] REG_TABLE_CTRL  = 16'h0028;
  localparam logic [15:0] REG_BIST_RESULT = 16'h002C;
  localparam logic [15:0] REG_PARITY_ERRORS = 16'h0030;

  localparam logic [31:0] CHIP_ID = 32'h434E_5301;

  // Port register offsets (port p at 16'h1000 + 16'h100 * p)
  localparam logic [15:0] PORT_BASE        = 16'h1000;
  localparam logic [7:0]  PORT_CONTROL     = 8'h00;
  localparam logic [7:0]  PORT_RX_FRAMES   = 8'h40;
  localparam logic [7:0]  PORT_RX_ERRORS   = 8'h44;
  localparam logic [7:0]  PORT_DROPS       = 8'h48;
  localparam logic [7:0]  PORT_TX_FRAMES   = 8'h4C;
  localparam logic [7:0]  PORT_SHAPER_BASE = 8'h10;

  // Set indexes of the two table ways
  function automatic logic [SET_BITS-1:0] rotate_set(logic [SET_BITS-1:0] value, int amount);
    return (value << amount) | (value >> (SET_BITS - amount));
  endfunction

  function automatic logic [SET_BITS-1:0] set_index0(logic [KEY_BITS-1:0] key);
    return key[8:0] ^ key[17:9] ^ key[26:18] ^ key[35:27] ^ {1'b0, key[43:36]};
  endfunction

  function automatic logic [SET_BITS-1:0] set_index1(logic [KEY_BITS-1:0] key);
    return key[8:0]
         ^ rotate_set(key[17:9], 1)
         ^ rotate_set(key[26:18], 2)
         ^ rotate_set(key[35:27], 3)
         ^ rotate_set({1'b0, key[43:36]}, 4);
  endfunction

endpackage
