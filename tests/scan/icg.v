// The kit's Liberty gives the clock gates as a statetable, which the generated models leave
// out. ICGx8DC is missing because its Liberty also lists D, SI and QN pins.

`define icg_model(name) \
module name (input CLK, input ENA, input SE, output GCLK, output IQ); \
  reg open; \
  always @(CLK or ENA or SE) \
    if (!CLK) \
      open <= ENA | SE; \
  assign GCLK = CLK & open; \
  assign IQ = open; \
endmodule

`icg_model(ICGx1_ASAP7_75t_R)
`icg_model(ICGx2_ASAP7_75t_R)
`icg_model(ICGx2p67DC_ASAP7_75t_R)
`icg_model(ICGx3_ASAP7_75t_R)
`icg_model(ICGx4_ASAP7_75t_R)
`icg_model(ICGx4DC_ASAP7_75t_R)
`icg_model(ICGx5_ASAP7_75t_R)
`icg_model(ICGx5p33DC_ASAP7_75t_R)
`icg_model(ICGx6p67DC_ASAP7_75t_R)

`icg_model(ICGx1_ASAP7_75t_L)
`icg_model(ICGx2_ASAP7_75t_L)
`icg_model(ICGx2p67DC_ASAP7_75t_L)
`icg_model(ICGx3_ASAP7_75t_L)
`icg_model(ICGx4_ASAP7_75t_L)
`icg_model(ICGx4DC_ASAP7_75t_L)
`icg_model(ICGx5_ASAP7_75t_L)
`icg_model(ICGx5p33DC_ASAP7_75t_L)
`icg_model(ICGx6p67DC_ASAP7_75t_L)

`icg_model(ICGx1_ASAP7_75t_SL)
`icg_model(ICGx2_ASAP7_75t_SL)
`icg_model(ICGx2p67DC_ASAP7_75t_SL)
`icg_model(ICGx3_ASAP7_75t_SL)
`icg_model(ICGx4_ASAP7_75t_SL)
`icg_model(ICGx4DC_ASAP7_75t_SL)
`icg_model(ICGx5_ASAP7_75t_SL)
`icg_model(ICGx5p33DC_ASAP7_75t_SL)
`icg_model(ICGx6p67DC_ASAP7_75t_SL)
