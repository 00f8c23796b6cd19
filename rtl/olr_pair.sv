// One killer-victim pair of the step's distance array.
module olr_pair
  import olr_pkg::*;
(
  input  logic               e1_clk,
  input  logic               e2_clk,
  input  logic [COORD_W-1:0] killer_coord,
  input  logic [COORD_W-1:0] victim_coord,
  input  logic [THR_W-1:0]   threshold,
  input  logic               qualify,       // killer alive and not the victim itself
  output logic               fire
);

  localparam logic [ETA_W:0]   SAT_ETA = (ETA_W + 1)'(SAT);
  localparam logic [PHI_W-1:0] SAT_PHI = PHI_W'(SAT);
  localparam int               CMP_W = (DIST_W > THR_W) ? DIST_W : THR_W;

  // COORDINATES
  logic [ETA_W-1:0] killer_eta;
  logic [ETA_W-1:0] victim_eta;
  logic [PHI_W-1:0] killer_phi;
  logic [PHI_W-1:0] victim_phi;

  assign killer_eta = killer_coord[PHI_W +: ETA_W];
  assign victim_eta = victim_coord[PHI_W +: ETA_W];
  assign killer_phi = killer_coord[PHI_W-1:0];
  assign victim_phi = victim_coord[PHI_W-1:0];

  // ABSOLUTE ETA DIFFERENCE
  // The negative case is kept in ones' complement and the missing 1 is added to the low bits only, so no second
  // subtractor or full-width negate sits on the path. The saturation test allows for that missing 1.
  logic [ETA_W:0]   eta_difference;
  logic             eta_negative;
  logic [ETA_W:0]   eta_complement;
  logic             eta_saturated;
  logic [SAT_W-1:0] eta_distance;

  assign eta_difference = {killer_eta[ETA_W-1], killer_eta} - {victim_eta[ETA_W-1], victim_eta};
  assign eta_negative = eta_difference[ETA_W];
  assign eta_complement = eta_difference ^ {(ETA_W + 1){eta_negative}};
  assign eta_saturated = (eta_complement > SAT_ETA) | (eta_negative & (eta_complement == SAT_ETA));
  assign eta_distance = eta_saturated ? SAT_W'(SAT) : eta_complement[SAT_W-1:0] + SAT_W'(eta_negative);

  // ABSOLUTE PHI DIFFERENCE
  // The difference wraps modulo 256 and is read as signed, so -128 has a magnitude of 128 and saturates.
  logic [PHI_W-1:0] phi_difference;
  logic             phi_negative;
  logic [PHI_W-1:0] phi_complement;
  logic             phi_saturated;
  logic [SAT_W-1:0] phi_distance;

  assign phi_difference = killer_phi - victim_phi;
  assign phi_negative = phi_difference[PHI_W-1];
  assign phi_complement = phi_difference ^ {PHI_W{phi_negative}};
  assign phi_saturated = (phi_complement > SAT_PHI) | (phi_negative & (phi_complement == SAT_PHI));
  assign phi_distance = phi_saturated ? SAT_W'(SAT) : phi_complement[SAT_W-1:0] + SAT_W'(phi_negative);

  // E1
  logic [SAT_W-1:0] eta_distance_e1;
  logic [SAT_W-1:0] phi_distance_e1;

  always_ff @(posedge e1_clk) begin
    eta_distance_e1 <= eta_distance;
    phi_distance_e1 <= phi_distance;
  end

  // SQUARE TABLE
  // A constant table maps to shallower logic than a multiplier for 5-bit operands.
  function automatic logic [DIST_W-1:0] square(input logic [SAT_W-1:0] value);
    logic [DIST_W-1:0] result;
    result = '0;
    for (int i = 0; i <= SAT; i++) begin
      if (value == SAT_W'(i)) begin
        result = DIST_W'(i * i);
      end
    end
    return result;
  endfunction

  // DISTANCE COMPARE
  // The sum and the compare share one carry chain: the pair is near when the sum less the threshold is negative.
  localparam int MARGIN_W = CMP_W + 1;

  logic [DIST_W-1:0]   eta_square;
  logic [DIST_W-1:0]   phi_square;
  logic [MARGIN_W-1:0] margin;
  logic                near;

  assign eta_square = square(eta_distance_e1);
  assign phi_square = square(phi_distance_e1);
  assign margin = MARGIN_W'(eta_square) + MARGIN_W'(phi_square) - MARGIN_W'(threshold);
  assign near = margin[MARGIN_W-1];

  // E2
  always_ff @(posedge e2_clk) begin
    fire <= near & qualify;
  end

endmodule
