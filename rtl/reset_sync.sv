// Reset synchroniser: asynchronous assert, release two edges after rst_n and hold are both inactive.
// In test mode the output follows rst_n so that scan controls every reset.
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic hold,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic meta;
  logic rst_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta  <= 1'b0;
      rst_q <= 1'b0;
    end else begin
      meta  <= !hold;
      rst_q <= meta;
    end
  end

  assign rst_sync_n = test_mode ? rst_n : rst_q;

endmodule
