// Reset synchronizer

module rsc_rst_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic release_meta;
  logic release_sync;
  logic reset_stage;

  // assert asynchronously, release on a clock edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_meta <= 1'b0;
      release_sync <= 1'b0;
    end else begin
      release_meta <= 1'b1;
      release_sync <= release_meta;
    end
  end

  // Pass two plain flops so that assertion also reaches the domain on an edge.
  always_ff @(posedge clk) begin
    reset_stage <= !release_sync;
    rst         <= reset_stage;
  end

endmodule
