// APB slave on pclk that passes each transfer to the register port on core_clk.
module hdb_apb_bridge (
  input  logic        pclk,
  input  logic        rst_apb_n,
  input  logic        core_clk,
  input  logic        rst_core_n,
  input  logic        test_mode,

  // APB, pclk
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // REGISTER PORT, core_clk
  output logic        reg_req,
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);

  // PCLK RESET
  // Either reset clears the pclk side, so both toggles restart at zero together.
  logic apb_reset_in_n;
  logic apb_rst_n;

  assign apb_reset_in_n = rst_apb_n & rst_core_n;

  hdb_reset_synchronizer u_apb_reset_sync (
    .clk       (pclk),
    .rst_n_in  (apb_reset_in_n),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  // CROSSING SIGNALS
  logic        request_toggle_q;                   // pclk
  logic        held_write_q;                       // pclk
  logic [11:0] held_addr_q;                        // pclk
  logic [31:0] held_wdata_q;                       // pclk
  logic        ack_toggle_q;                       // core_clk
  logic        core_ready_q;                       // core_clk
  logic [31:0] response_rdata_q;                   // core_clk
  logic        response_error_q;                   // core_clk

  // PCLK SIDE
  logic        pclk_active_q;                      // out of reset, after one pclk edge
  logic        core_ready_pclk;
  logic        ack_pclk;
  logic        waiting_q;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;
  logic        taken;
  logic        start;
  logic        answered;

  hdb_synchronizer #(
    .WIDTH (1)
  ) u_core_ready_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (core_ready_q),
    .q     (core_ready_pclk)
  );

  hdb_synchronizer #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (ack_toggle_q),
    .q     (ack_pclk)
  );

  // A response is held until an access phase takes it. A transfer starts only from its setup phase,
  // so that an access phase answered while the pclk side was in reset starts nothing.
  assign taken = pready_q & apb_psel & apb_penable;
  assign start = apb_psel & ~apb_penable & ~waiting_q & ~pready_q;
  assign answered = waiting_q & (ack_pclk == request_toggle_q);

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      pclk_active_q <= 1'b0;
      request_toggle_q <= 1'b0;
      waiting_q <= 1'b0;
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q <= '0;
      held_write_q <= 1'b0;
      held_addr_q <= '0;
      held_wdata_q <= '0;
    end else begin
      pclk_active_q <= 1'b1;
      if (taken) begin
        pready_q <= 1'b0;
        pslverr_q <= 1'b0;
      end else if (start & ~core_ready_pclk) begin
        pready_q <= 1'b1;
        pslverr_q <= 1'b1;
        prdata_q <= '0;
      end else if (start) begin
        request_toggle_q <= ~request_toggle_q;
        waiting_q <= 1'b1;
        held_write_q <= apb_pwrite;
        held_addr_q <= apb_paddr;
        held_wdata_q <= apb_pwdata;
      end else if (answered) begin
        waiting_q <= 1'b0;
        pready_q <= 1'b1;
        pslverr_q <= response_error_q;
        prdata_q <= response_rdata_q;
      end
    end
  end

  // While the pclk side is in reset, every access phase ends at once with an error.
  assign apb_pready = pready_q | ~pclk_active_q;
  assign apb_pslverr = pslverr_q | ~pclk_active_q;
  assign apb_prdata = prdata_q;

  // CORE SIDE
  // The pclk side's active flag, synchronized here, clears the core side synchronously. A pclk
  // reset also clears the held request, possibly just before it is taken here, and its clear
  // arrives up to three cycles later. The request is therefore issued three cycles after it is
  // taken, so that such a clear always cancels it first.
  logic        pclk_ready_core;
  logic        request_core;
  logic        request_seen_q;
  logic        new_request;
  logic [2:0]  issue_delay_q;
  logic        reg_req_q;
  logic        reg_write_q;
  logic [11:0] reg_addr_q;
  logic [31:0] reg_wdata_q;

  hdb_synchronizer #(
    .WIDTH (1)
  ) u_pclk_ready_sync (
    .clk   (core_clk),
    .rst_n (rst_core_n),
    .d     (pclk_active_q),
    .q     (pclk_ready_core)
  );

  hdb_synchronizer #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (core_clk),
    .rst_n (rst_core_n),
    .d     (request_toggle_q),
    .q     (request_core)
  );

  assign new_request = request_core != request_seen_q;

  always_ff @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_ready_q <= 1'b0;
      request_seen_q <= 1'b0;
      issue_delay_q <= '0;
      ack_toggle_q <= 1'b0;
      reg_req_q <= 1'b0;
      reg_write_q <= 1'b0;
      reg_addr_q <= '0;
      reg_wdata_q <= '0;
      response_rdata_q <= '0;
      response_error_q <= 1'b0;
    end else if (!pclk_ready_core) begin
      core_ready_q <= 1'b0;
      request_seen_q <= 1'b0;
      issue_delay_q <= '0;
      ack_toggle_q <= 1'b0;
      reg_req_q <= 1'b0;
      reg_write_q <= 1'b0;
      reg_addr_q <= '0;
      reg_wdata_q <= '0;
      response_rdata_q <= '0;
      response_error_q <= 1'b0;
    end else begin
      core_ready_q <= 1'b1;
      issue_delay_q <= {issue_delay_q[1:0], new_request};
      reg_req_q <= issue_delay_q[2];
      if (new_request) begin
        request_seen_q <= request_core;
        reg_write_q <= held_write_q;
        reg_addr_q <= held_addr_q;
        reg_wdata_q <= held_wdata_q;
      end
      if (reg_ack) begin
        ack_toggle_q <= request_seen_q;
        response_rdata_q <= reg_rdata;
        response_error_q <= reg_error;
      end
    end
  end

  assign reg_req = reg_req_q;
  assign reg_write = reg_write_q;
  assign reg_addr = reg_addr_q;
  assign reg_wdata = reg_wdata_q;

endmodule
