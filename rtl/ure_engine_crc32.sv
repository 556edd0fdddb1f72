module ure_engine_crc32 (
  input  logic [31:0] crc_in,
  input  logic [31:0] data,
  input  logic [3:0]  lanes,
  output logic [31:0] crc_out
);

  // reflected Ethernet CRC-32, lanes taken from lane 0 upwards
  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;

  // eight steps of the reflected register, linear in its input
  function automatic logic [31:0] crc_steps(input logic [31:0] crc);
    logic [31:0] next;
    next = crc;
    for (int step = 0; step < 8; step++) begin
      next = next[0] ? ((next >> 1) ^ POLYNOMIAL) : (next >> 1);
    end
    return next;
  endfunction

  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] value);
    return crc_steps(crc ^ {24'd0, value});
  endfunction

  // The update is linear: the incoming CRC passes the eight steps once for
  // each lane taken, whichever lanes they are, and the data bytes add their
  // own part. The incoming CRC, which comes late, therefore meets only the
  // steps for the count of lanes and a pick by that count; the data's part
  // runs from a zero CRC.
  logic [31:0] data_0;
  logic [31:0] data_1;
  logic [31:0] data_2;
  logic [31:0] data_3;
  logic [2:0]  count;
  logic [31:0] in_1;
  logic [31:0] in_2;
  logic [31:0] in_3;
  logic [31:0] in_4;
  logic [31:0] in_part;

  assign data_0 = lanes[0] ? crc_byte(32'd0, data[7:0]) : 32'd0;
  assign data_1 = lanes[1] ? crc_byte(data_0, data[15:8]) : data_0;
  assign data_2 = lanes[2] ? crc_byte(data_1, data[23:16]) : data_1;
  assign data_3 = lanes[3] ? crc_byte(data_2, data[31:24]) : data_2;

  assign count = 3'(lanes[0]) + 3'(lanes[1]) + 3'(lanes[2]) + 3'(lanes[3]);
  assign in_1 = crc_steps(crc_in);
  assign in_2 = crc_steps(crc_steps(crc_in));
  assign in_3 = crc_steps(crc_steps(crc_steps(crc_in)));
  assign in_4 = crc_steps(crc_steps(crc_steps(crc_steps(crc_in))));

  always_comb begin
    case (count)
      3'd0:    in_part = crc_in;
      3'd1:    in_part = in_1;
      3'd2:    in_part = in_2;
      3'd3:    in_part = in_3;
      default: in_part = in_4;
    endcase
  end

  assign crc_out = in_part ^ data_3;

endmodule
