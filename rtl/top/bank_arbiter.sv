module bank_arbiter (
  input  logic             rd_req,
  input  logic [2:0]       rd_plane,
  input  logic [10:0]      rd_row_base,
  input  logic [6:0]       rd_word_base,
  output logic             rd_grant,

  input  logic             wr_req,
  input  logic [2:0]       wr_plane,
  input  logic [2:0]       wr_bank,
  input  logic [7:0]       wr_addr,
  input  logic [127:0]     wr_data,
  output logic             wr_grant,

  output logic [47:0]      bank_ce,
  output logic [47:0]      bank_we,
  output logic [47:0][7:0] bank_addr,
  output logic [127:0]     bank_wdata
);

  assign rd_grant = rd_req;
  assign wr_grant = wr_req && !(rd_req && rd_plane == wr_plane);
  assign bank_wdata = wr_data;

  // window address of macro (k, p)
  logic [7:0] read_addr [8];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [1:0] slot_group;
      slot_group = rd_row_base[3:2] + 2'(2'(k) < rd_row_base[1:0]);
      read_addr[2 * k] = {slot_group, rd_word_base[6:1] + 6'(rd_word_base[0])};
      read_addr[2 * k + 1] = {slot_group, rd_word_base[6:1]};
    end
  end

  // A macro's write enable is its own decode of the writer's registered head,
  // turned off by the read of its plane. It does not wait for wr_grant, whose
  // plane compare would otherwise sit in front of a net that spans the array.
  always_comb begin
    for (int plane = 0; plane < 6; plane++) begin
      for (int slice = 0; slice < 8; slice++) begin
        logic read_hit;
        logic write_hit;
        read_hit = rd_req && rd_plane == 3'(plane);
        write_hit = wr_req && wr_plane == 3'(plane) && wr_bank == 3'(slice) && !read_hit;
        bank_ce[8 * plane + slice] = read_hit || write_hit;
        bank_we[8 * plane + slice] = write_hit;
        bank_addr[8 * plane + slice] = read_hit ? read_addr[slice] : wr_addr;
      end
    end
  end

endmodule
