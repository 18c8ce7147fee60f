"""Bench text of the top's own simulations"""

import clock_periods

# Ports of the top and the STATUS register, as the interface specification gives them. tbl_addr is 12 bits wide in
# the base part and 13 in the large part.
TOP = "hge_top"
SLICE = "hge_slice"
TABLE_ADDRESS_BITS = 12
INPUTS = {
    "core_clk": 1, "core_rst_n": 1, "fabric_clk": 1, "fabric_rst_n": 1, "tck": 1, "trst_n": 1,
    "smp_valid": 1, "smp_x": 16, "smp_y": 16, "smp_z": 16, "smp_tag": 16, "feat_ready": 1,
    "tbl_valid": 1, "tbl_addr": TABLE_ADDRESS_BITS, "tbl_data": 128,
    "ahb_hsel": 1, "ahb_haddr": 12, "ahb_htrans": 2, "ahb_hwrite": 1, "ahb_hsize": 3, "ahb_hwdata": 32,
    "tms": 1, "tdi": 1, "scan_en": 1, "scan_mode": 1, "scan_in": 76,
}
OUTPUTS = {
    "smp_ready": 1, "feat_valid": 1, "feat_data": 512, "feat_tag": 16, "tbl_ready": 1,
    "ahb_hreadyout": 1, "ahb_hresp": 1, "ahb_hrdata": 32, "tdo": 1, "scan_out": 76,
}
REG_STATUS = 0x004

# Inputs away from zero at rest: the sink takes vectors, the TAP stays in Test-Logic-Reset
IDLE_VALUES = {"feat_ready": 1, "tms": 1}

DUT = """\
  {top} dut (.*);

  // loop the slave's ready back, as on a bus with one slave
  assign ahb_hready = ahb_hreadyout;"""

POWER_UP = """\
    // Power up with all three resets, then release them
    #0.1;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    trst_n = 1'b0;
    #30;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
    trst_n = 1'b1;
    repeat (40) @(posedge core_clk);"""

WAIT_READY = f"""\
    polls = 0;
    do begin
      ahb_read(12'h{REG_STATUS:03x}, read_data, read_error);
      polls++;
    end while ((read_error || read_data[0] !== 1'b1) && polls < 100);"""

TAP_TASKS = """\
  // step the TAP once, reading tdo at the rising edge
  task automatic tap_step(input logic mode, input logic data, output logic out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
  endtask

  // load the instruction register from Run-Test/Idle{returning}
  task automatic tap_instruction(input logic [3:0] code{captured_port});
    logic out;
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int index = 0; index < 4; index++) begin
      tap_step(index == 3, code[index], out);{capture}
    end
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
  endtask

  // shift the data register from Run-Test/Idle
  task automatic tap_data(input logic [{top}:0] data_in, output logic [{top}:0] data_out);
    logic out;
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int index = 0; index < {bits}; index++) begin
      tap_step(index == {top}, data_in[index], out);
      data_out[index] = out;
    end
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
  endtask
"""


def tap_tasks(data_bits, capture=False):
    """Tasks that step the TAP, load its instruction and shift a data register of data_bits, each from and back to
    Run-Test/Idle. With capture, tap_instruction also returns what Capture-IR loaded."""
    return TAP_TASKS.format(
        bits=data_bits, top=data_bits - 1,
        returning=", returning what Capture-IR loaded" if capture else "",
        captured_port=", output logic [3:0] captured" if capture else "",
        capture="\n      captured[index] = out;" if capture else "")


def ahb_request(write):
    """Bench lines that drive a single-word transfer to address at the falling fabric_clk edge."""
    return [
        "    @(negedge fabric_clk);",
        "    ahb_hsel = 1'b1;",
        "    ahb_htrans = 2'b10;",
        "    ahb_haddr = address;",
        f"    ahb_hwrite = 1'b{int(write)};",
        "    ahb_hsize = 3'd2;",
    ]


def add_arguments(parser):
    parser.add_argument("--top-name", default=TOP, help="module of the top")
    parser.add_argument("--slice-name", default=SLICE, help="module of the slice")
    parser.add_argument("--table-address-bits", type=int, default=TABLE_ADDRESS_BITS, help="width of tbl_addr")


def inputs(table_address_bits=TABLE_ADDRESS_BITS):
    return INPUTS | {"tbl_addr": table_address_bits}


def parts(core_period_ns, top=TOP, table_address_bits=TABLE_ADDRESS_BITS):
    """Bench text that every bench of the top starts from: the port declarations, the DUT, the clocks, the idle
    inputs with the resets high, the power-up and the wait for the core side."""
    ports = inputs(table_address_bits)
    declarations = [f"  logic [{width - 1}:0] {name};" for name, width in {**ports, **OUTPUTS}.items()]
    periods = clock_periods.periods(core_period_ns)
    idle = ["    // Hold every input idle, with the feature sink ready"]
    idle += [f"    {name} = {width}'d{IDLE_VALUES.get(name, 0)};" for name, width in ports.items()
             if name not in periods and not name.endswith("rst_n")]
    idle += ["    core_rst_n = 1'b1;", "    fabric_rst_n = 1'b1;", "    trst_n = 1'b1;"]
    return {
        "declarations": "\n".join(declarations + ["  logic ahb_hready;"]),
        "dut": DUT.format(top=top),
        "clocks": "\n".join(clock_periods.clock_block(name, period) for name, period in periods.items()),
        "idle": "\n".join(idle),
        "power_up": POWER_UP,
        "wait_ready": WAIT_READY,
    }
