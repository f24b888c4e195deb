module multilook_env (input rst_n, input scan_en);
  always @* assume (!scan_en);
endmodule
