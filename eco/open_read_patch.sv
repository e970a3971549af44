// revision B1's change to B0's netlist: the OPEN read of the patched RTL (rtr_open_read) between the
// polarities that B0's registers offer and the inputs of the core's read-data registers
module open_read_patch #(
  parameter int NUM_PORTS = 10,
  parameter int NUM_GROUPS = 6
) (
  input  logic [7:0] held_address_n,
  input  logic [NUM_PORTS*NUM_GROUPS-1:0] open_flags,
  input  logic request_n,
  input  logic access_done_n,
  input  logic [NUM_GROUPS-1:0] read_next,
  output logic [NUM_GROUPS-1:0] read_next_open
);

  logic access;
  logic [NUM_GROUPS-1:0] open_value;

  // the registers have only an inverted output; the flags come through the inverters that the ECO places
  // beside their registers
  assign access = !request_n && access_done_n;

  rtr_open_read #(
    .NUM_PORTS(NUM_PORTS),
    .NUM_GROUPS(NUM_GROUPS)
  ) u_open_read (
    .address(~held_address_n),
    .open_flags,
    .value(open_value)
  );

  // read_next is B0's next state of read_low, which holds its value outside an access
  assign read_next_open = read_next | ({NUM_GROUPS{access}} & open_value);

endmodule
