module sincos_rom (
  input  logic [9:0]  phase,
  output logic [15:0] cosine,
  output logic [15:0] sine
);

  `include "sincos_table.svh"

  logic [1:0]  quadrant;
  logic [8:0]  index;
  logic [8:0]  mirror_index;
  logic [13:0] near_value;
  logic [13:0] mirror_value;
  logic [15:0] sine_magnitude;
  logic [15:0] cosine_magnitude;

  assign quadrant = phase[9:8];
  assign index = {1'b0, phase[7:0]};
  assign mirror_index = 9'd256 - index;

  assign near_value = quarter_sine(index);
  assign mirror_value = quarter_sine(mirror_index);

  // quadrant folding
  assign sine_magnitude = {2'b00, quadrant[0] ? mirror_value : near_value};
  assign cosine_magnitude = {2'b00, quadrant[0] ? near_value : mirror_value};

  assign sine = quadrant[1] ? -sine_magnitude : sine_magnitude;
  assign cosine = (quadrant[1] ^ quadrant[0]) ? -cosine_magnitude : cosine_magnitude;

endmodule
