// Packs one RGBA8 pixel into RGB565 with rounding to nearest.
module tlsu_pack_565 (
  input  logic [31:0] pixel,
  output logic [15:0] packed_pixel
);

  // These products give round(v * 31 / 255) and round(v * 63 / 255) exactly for every 8-bit v,
  // with one carry chain in place of the two of the plain form.
  logic [15:0] red_product;
  logic [15:0] green_product;
  logic [15:0] blue_product;

  assign red_product   = 16'(pixel[7:0]) * 16'd249 + 16'd1014;
  assign green_product = 16'(pixel[15:8]) * 16'd253 + 16'd505;
  assign blue_product  = 16'(pixel[23:16]) * 16'd249 + 16'd1014;

  logic [4:0] red;
  logic [5:0] green;
  logic [4:0] blue;

  assign red   = red_product[15:11];
  assign green = green_product[15:10];
  assign blue  = blue_product[15:11];

  assign packed_pixel = {red, green, blue};

endmodule
