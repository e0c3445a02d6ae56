// Response register with one skid entry; a full pair freezes the lookup pipeline.
module dfu_response
  import dfu_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // FROM SLOT 4
  input  logic              new_valid,     // slot 4 answers at the next advancing edge
  input  logic [DESC_W-1:0] new_data,
  input  logic [ID_W-1:0]   new_id,
  input  logic              new_null,

  // PIPELINE
  output logic              advance_next,  // the pipeline moves at the edge after it is registered

  // CORE
  output logic              core_rsp_valid,
  input  logic              core_rsp_ready,
  output logic [DESC_W-1:0] core_rsp_data,
  output logic [ID_W-1:0]   core_rsp_id,
  output logic              core_rsp_null
);

  logic              advance;
  logic              output_valid;
  logic              skid_valid;
  logic [DESC_W-1:0] skid_data;
  logic [ID_W-1:0]   skid_id;
  logic              skid_null;
  logic              produce;
  logic              transfer;
  logic              output_load;
  logic              skid_load;
  logic [1:0]        occupancy;

  assign produce = advance && new_valid;
  assign transfer = output_valid && core_rsp_ready;
  assign output_load = (!output_valid || transfer) && (skid_valid || produce);
  assign skid_load = produce && output_valid && (!transfer || skid_valid);
  assign occupancy = 2'(output_valid) + 2'(skid_valid) + 2'(produce) - 2'(transfer);
  assign advance_next = occupancy < 2'd2;

  // CONTROL
  // The pipeline moves only while one more response would still find room in the pair.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
      skid_valid <= 1'b0;
      advance <= 1'b1;
    end else begin
      output_valid <= occupancy != 2'd0;
      skid_valid <= occupancy == 2'd2;
      advance <= advance_next;
    end
  end

  // OUTPUT REGISTER
  logic output_clk;
  logic skid_clk;

  dfu_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  dfu_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge output_clk) begin
    if (skid_valid) begin
      core_rsp_data <= skid_data;
      core_rsp_id <= skid_id;
      core_rsp_null <= skid_null;
    end else begin
      core_rsp_data <= new_data;
      core_rsp_id <= new_id;
      core_rsp_null <= new_null;
    end
  end

  // SKID ENTRY
  always_ff @(posedge skid_clk) begin
    skid_data <= new_data;
    skid_id <= new_id;
    skid_null <= new_null;
  end

  assign core_rsp_valid = output_valid && rst_n;

endmodule
