module dmu_tile (core_clk,
    rsp_valid,
    tile_up);
 input core_clk;
 output rsp_valid;
 output tile_up;

endmodule
