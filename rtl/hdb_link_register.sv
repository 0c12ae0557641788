// Two-entry register slice of a valid/ready link, with registered ready, placed at the die edge.
module hdb_link_register #(
  parameter int WIDTH = 96
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  // LINK SIDE
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,

  // LOGIC SIDE
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             ready_q;
  logic             main_valid_q;
  logic             spare_valid_q;
  logic [WIDTH-1:0] main_q;
  logic [WIDTH-1:0] spare_q;
  logic             in_take;
  logic             main_free;
  logic             main_load;
  logic             spare_load;
  logic             spare_valid_next;
  logic             main_clk;
  logic             spare_clk;

  assign in_ready = ready_q;
  assign out_valid = main_valid_q;
  assign out_data = main_q;

  // ENTRY CONTROL
  // The main entry drives the logic side. A word taken while the main entry stays full waits in the
  // spare entry, and the link is held while the spare entry is full.
  assign in_take = in_valid & ready_q;
  assign main_free = ~main_valid_q | out_ready;
  assign main_load = main_free & (spare_valid_q | in_take);
  assign spare_load = in_take & ~main_free;
  assign spare_valid_next = (spare_valid_q & ~main_free) | spare_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      main_valid_q <= 1'b0;
      spare_valid_q <= 1'b0;
    end else begin
      ready_q <= ~spare_valid_next;
      main_valid_q <= ~main_free | spare_valid_q | in_take;
      spare_valid_q <= spare_valid_next;
    end
  end

  // ENTRY DATA
  hdb_clock_gate u_main_gate (
    .clk       (clk),
    .enable    (main_load),
    .test_mode (test_mode),
    .gated_clk (main_clk)
  );

  always_ff @(posedge main_clk or negedge rst_n) begin
    if (!rst_n) begin
      main_q <= '0;
    end else begin
      main_q <= spare_valid_q ? spare_q : in_data;
    end
  end

  hdb_clock_gate u_spare_gate (
    .clk       (clk),
    .enable    (spare_load),
    .test_mode (test_mode),
    .gated_clk (spare_clk)
  );

  always_ff @(posedge spare_clk or negedge rst_n) begin
    if (!rst_n) begin
      spare_q <= '0;
    end else begin
      spare_q <= in_data;
    end
  end

endmodule
