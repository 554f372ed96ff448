// Prints every output port of atb_top at every falling clock edge, valid or not, when the run is given +trace.
// Two runs of the same test can then be compared line by line. Used by the survivors check only.
module atb_port_trace
  import atb_pkg::*;
(
  input logic                   clk,
  input logic                   rst_n,
  input logic                   te_req_ready,
  input logic                   te_ds_valid,
  input logic [31:0]            te_ds_data,
  input logic                   fab_in_ready,
  input logic                   fab_out_valid,
  input logic                   fab_out_last,
  input logic [255:0]           fab_out_data,
  input logic [SCAN_CHAINS-1:0] scan_out
);

  bit     trace_on;
  longint unsigned edge_count = 0;

  initial trace_on = $test$plusargs("trace");

  always @(negedge clk) begin
    if (trace_on) begin
      $display("TRACE %0d %b %b %b %h %b %b %b %h %h", edge_count, rst_n, te_req_ready, te_ds_valid, te_ds_data,
               fab_in_ready, fab_out_valid, fab_out_last, fab_out_data, scan_out);
    end
    edge_count++;
  end

endmodule

bind atb_top atb_port_trace u_port_trace (.*);
