// One-cycle arbiter of an SRAM between the insert side and the lookup ports.
module hdb_bank_arbiter #(
  parameter int DATA_W = 64,
  parameter int REQUESTERS = hdb_pkg::ENGINES
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // INSERT SIDE
  input  logic                    ins_urgent,      // the lane's backlog is high
  input  logic                    ins_req,
  input  logic                    ins_write,
  input  logic [7:0]              ins_addr,
  input  logic [DATA_W-1:0]       ins_wdata,
  output logic                    ins_grant,

  // LOOKUP SIDE, reads only
  input  logic [REQUESTERS-1:0]   lkp_req,
  input  logic [REQUESTERS*8-1:0] lkp_addr,
  output logic [REQUESTERS-1:0]   lkp_grant,

  // SRAM PINS
  output logic                    sram_enable,
  output logic                    sram_write,
  output logic [7:0]              sram_addr,
  output logic [DATA_W-1:0]       sram_wdata
);

  // SIDE CHOICE
  // While a lookup waits, the insert side wins unless it had the SRAM in the last cycle, so under
  // full load the sides alternate. While it is urgent, it wins every contested cycle except the one
  // after the lookup side has lost DENIAL_LIMIT of them in a row, so a hot bank still serves its
  // lookups. A cycle that the insert side leaves idle goes to the lookups without costing the
  // insert side its next turn.
  localparam int DENIAL_LIMIT = 16;                 // contested cycles a waiting lookup can lose

  logic       insert_last_q;                        // the insert side had the last cycle
  logic [3:0] denied_q;                             // contested cycles lost in a row
  logic       lookup_due_q;                         // the lookups win the next contested cycle
  logic       lookup_any;
  logic       insert_wins;
  logic       lookup_denied;

  assign lookup_any = |lkp_req;
  assign insert_wins = ins_req & (~lookup_any | ~insert_last_q | (ins_urgent & ~lookup_due_q));
  assign lookup_denied = lookup_any & insert_wins;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      insert_last_q <= 1'b0;
      denied_q <= '0;
      lookup_due_q <= 1'b0;
    end else begin
      insert_last_q <= insert_wins;
      denied_q <= lookup_denied ? denied_q + 4'd1 : 4'd0;
      lookup_due_q <= lookup_denied & (denied_q == 4'(DENIAL_LIMIT - 1));
    end
  end

  // LOOKUP ROUND ROBIN
  // The mask holds the requesters above the last one served. The lowest masked request wins,
  // and without one the lowest request of all.
  logic [REQUESTERS-1:0] mask_q;
  logic [REQUESTERS-1:0] masked_req;
  logic [REQUESTERS-1:0] masked_first;
  logic [REQUESTERS-1:0] plain_first;
  logic [REQUESTERS-1:0] lookup_pick;

  assign masked_req = lkp_req & mask_q;
  assign masked_first = masked_req & ~(masked_req - REQUESTERS'(1));
  assign plain_first = lkp_req & ~(lkp_req - REQUESTERS'(1));
  assign lookup_pick = (|masked_req) ? masked_first : plain_first;
  assign lkp_grant = insert_wins ? '0 : lookup_pick;
  assign ins_grant = insert_wins;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_q <= '0;
    end else if (lookup_any & ~insert_wins) begin
      mask_q <= ~(lookup_pick | (lookup_pick - REQUESTERS'(1)));
    end
  end

  // ADDRESS MULTIPLEXER
  logic [7:0] lookup_addr;

  always_comb begin
    lookup_addr = '0;
    for (int i = 0; i < REQUESTERS; i++) begin
      lookup_addr = lookup_addr | (lkp_addr[i*8 +: 8] & {8{lookup_pick[i]}});
    end
  end

  // The enable does not wait for the grant, because the macro's enable setup is the tightest
  // input of this one-cycle path.
  assign sram_enable = ins_req | lookup_any;
  assign sram_write = insert_wins & ins_write;
  assign sram_addr = insert_wins ? ins_addr : lookup_addr;
  assign sram_wdata = ins_wdata;

endmodule
