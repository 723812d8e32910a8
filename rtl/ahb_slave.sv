// AHB-Lite register slave

module ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        write_enable,
  output logic [9:0]  write_index,
  output logic [3:0]  write_strobe,
  output logic [31:0] write_data,
  output logic [9:0]  read_index,
  input  logic [31:0] read_data
);

  logic       transfer;
  logic [3:0] strobe;
  logic       data_phase_write;
  logic [9:0] data_phase_index;
  logic [3:0] data_phase_strobe;

  assign transfer = hsel && htrans[1] && hready;

  // Decode byte lanes from size and low address bits
  always_comb begin
    case (hsize)
      3'd0:    strobe = 4'b0001 << haddr[1:0];
      3'd1:    strobe = haddr[1] ? 4'b1100 : 4'b0011;
      default: strobe = 4'b1111;
    endcase
  end

  // Register the address phase
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      data_phase_write <= 1'b0;
      data_phase_index <= '0;
      data_phase_strobe <= '0;
    end else if (hready) begin
      data_phase_write <= transfer && hwrite;
      data_phase_index <= haddr[11:2];
      data_phase_strobe <= strobe;
    end
  end

  // Complete every transfer in its first data cycle
  assign hreadyout = 1'b1;
  assign hresp = 1'b0;

  assign write_enable = data_phase_write;
  assign write_index = data_phase_index;
  assign write_strobe = data_phase_strobe;
  assign write_data = hwdata;
  assign read_index = data_phase_index;
  assign hrdata = read_data;

endmodule
