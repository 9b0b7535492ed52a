`timescale 1ps/1ps

// A name that the netlist lacks must stop the run here. As an implicit wire it
// would float, and the store watch would count it as an unknown read.
`default_nettype none

// RTL NAMES IN THE LANE NETLIST
// The four-state benches watch the window 2 store and its offset by their RTL
// paths, which the lane netlist has only as flat names. Bound into the netlist's
// rxdsp_lane, these views give the paths back, so the benches run unchanged.
module xcheck_sram_view (
  input wire [15:0] read_data
);
endmodule

module xcheck_store_view (
  input wire [15:0] window2_word
);
  xcheck_sram_view u_sram_window2 (.read_data(window2_word));
endmodule

module xcheck_config_view (
  input wire [7:0] window2_offset
);
endmodule

bind rxdsp_lane xcheck_store_view u_tx_store (
  .window2_word (\u_tx_store.u_sram_window2.u_macro .B_DOUT)
);

bind rxdsp_lane xcheck_config_view u_config (
  .window2_offset ({\u_config.window2_shadow[7] , \u_config.window2_shadow[6] , \u_config.window2_shadow[5] ,
                    \u_config.window2_shadow[4] , \u_config.window2_shadow[3] , \u_config.window2_shadow[2] ,
                    \u_config.window2_shadow[1] , \u_config.window2_shadow[0] })
);

`default_nettype wire
