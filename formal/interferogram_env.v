// Functional use of the interferogram: no scan, and the resampler's px_valid is cleared by the same core reset
module interferogram_env (
  input rst_n,
  input scan_en,
  input px_valid
);

  always @* begin
    assume (!scan_en);
    if (!rst_n) begin
      assume (!px_valid);
    end
  end

endmodule
