/^      r_buffer_slot <= slot_buffer\[r_pointer\];$/d
/^  \/\/ HEADER CAPTURE$/i\
  always_ff @(posedge clk) begin\
    r_buffer_slot <= slot_buffer[r_pointer];\
  end\

