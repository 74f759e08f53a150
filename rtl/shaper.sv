// ============================================================================
// shaper.sv
// Token bucket of one MD queue
// ============================================================================

module shaper (
  input  logic                                 clk,
  input  logic                                 rst_n,

  // Configuration
  input  logic [15:0]                          rate,
  input  logic [15:0]                          burst,
  input  logic                                 burst_load,

  // Refill and charge
  input  logic                                 tick,
  input  logic                                 charge,
  input  logic [chachani_pkg::LENGTH_BITS-1:0] charge_length,

  output logic                                 eligible,
  output logic                                 filling,
  output logic                                 clock_request
);

  import chachani_pkg::*;

  // Two bits above the 16-bit burst hold the sign and the carry of bucket + rate
  localparam int BUCKET_BITS = 18;

  localparam logic signed [BUCKET_BITS-1:0] BUCKET_RESET = 18'sh0FFFF;

  logic signed [BUCKET_BITS-1:0] bucket;
  logic signed [BUCKET_BITS-1:0] burst_level;
  logic signed [BUCKET_BITS-1:0] addend;
  logic signed [BUCKET_BITS-1:0] sum;
  logic                          settle;
  logic                          over;

  assign burst_level = {2'b00, burst};

  // ==========================================================================
  // Bucket
  // ==========================================================================

  // The scheduler keeps charges out of the tick cycle and the cycle after it,
  // so one adder serves both and the limit is applied a cycle after the tick.
  // A charge subtracts by adding the inverted length with a carry in.
  assign addend = tick ? {2'b00, rate} : ~{(BUCKET_BITS - LENGTH_BITS)'(0), charge_length};
  assign sum    = bucket + addend + BUCKET_BITS'(!tick);
  assign over   = bucket > burst_level;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= 1'b0;
    end else begin
      settle <= tick;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bucket <= BUCKET_RESET;
    end else if (burst_load) begin
      bucket <= burst_level;
    end else if (settle && over) begin
      bucket <= burst_level;
    end else if (tick || charge) begin
      bucket <= sum;
    end
  end

  // Below burst, which keeps the tick counter of the port running
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filling <= 1'b0;
    end else if (burst_load) begin
      filling <= 1'b0;
    end else if (settle) begin
      filling <= bucket < burst_level;
    end else if (charge) begin
      filling <= 1'b1;
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  assign eligible      = !bucket[BUCKET_BITS-1];
  assign clock_request = burst_load | tick | settle | charge;

endmodule
