import argparse
import csv
import re
import sys
from collections import Counter

# CONTROL REGISTERS
# A register is checked when the specification gives it a value after reset.
# These are the flops with an asynchronous reset (state machines, run control,
# configuration, status, FIFO pointers, handshake toggles and synchronizers),
# the SRAM enables that a reset clears at the next edge, the modulation and
# depth registers, which hold 0 (gain 32768) until a run, the phase P, which
# is 0 before the first sample, and the DAC pad registers, which show the
# offset code. Every other flop holds a captured word, an SRAM address or data
# pin, SRAM read data or datapath, all undefined until loaded, and is excluded.
CONTROL_PATTERNS = [
    # resets
    r"u_core\.u_handshake_reset\.stage[12]",
    r"u_core\.u_core_reset\.stage[12]",
    r"u_core\.u_adc_reset\.stage[12]",
    r"u_core\.u_adc_drop_reset\.stage[12]",
    r"u_core\.u_fifo\.u_rd_reset\.stage[12]",
    r"u_core\.u_fifo\.u_wr_reset\.stage[12]",
    r"u_core\.u_spi_reset\.u_cell",
    r"u_core\.u_spi_handshake_reset\.u_cell",

    # spi_sck domain
    r"u_core\.u_spi\.bit_count",
    r"u_core\.u_spi\.cmd_read",
    r"u_core\.u_spi\.addr",
    r"u_core\.u_spi\.req_toggle",
    r"u_core\.u_spi\.u_ack_sync\.stage1",
    r"u_core\.u_spi\.u_ack_sync\.q",
    r"u_core\.u_spi\.loaded",
    r"u_core\.u_spi\.spi_miso",

    # request execution and run control
    r"u_core\.u_regs\.cmd_valid",
    r"u_core\.u_regs\.table_wait",
    r"u_core\.u_regs\.ack_toggle",
    r"u_core\.u_regs\.u_req_sync\.stage1",
    r"u_core\.u_regs\.u_req_sync\.q",
    r"u_core\.u_regs\.running",
    r"u_core\.u_regs\.armed",
    r"u_core\.u_regs\.run_request",
    r"u_core\.u_regs\.u_trig_sync\.stage1",
    r"u_core\.u_regs\.u_trig_sync\.q",
    r"u_core\.u_regs\.trig_last",
    r"u_core\.u_regs\.trig_rise",
    r"u_core\.u_regs\.soft_pulse",
    r"u_core\.u_regs\.soft_count",

    # configuration, table window and status
    r"u_core\.u_regs\.cfg_\w+",
    r"u_core\.u_regs\.table_select",
    r"u_core\.u_regs\.table_addr",
    r"u_core\.u_regs\.table_word",
    r"u_core\.u_regs\.sticky",
    r"u_core\.u_regs\.drop_last",
    r"u_core\.u_regs\.u_drop_sync\.stage1",
    r"u_core\.u_regs\.u_drop_sync\.q",

    # SRAM enables
    r"u_core\.u_regs\.acc_en",
    r"u_core\.u_(hop|osc|regs)\.(rd_en|table_read_en)",  # equal registers, merged into one by synthesis
    r"u_core\.u_bist\.bist_en",
    r"u_core\.u_bist\.bist_men_large",
    r"u_core\.u_bist\.bist_men_small",
    r"u_core\.u_bist\.bist_wen",
    r"u_core\.u_sram_\w+\.bist_mode",
    r"u_core\.u_sram_\w+\.bist_mode_last",

    # memory BIST
    r"u_core\.u_bist\.phase",
    r"u_core\.u_bist\.element",
    r"u_core\.u_bist\.count",
    r"u_core\.u_bist\.second",
    r"u_core\.u_bist\.leave_count",
    r"u_core\.u_bist\.done",
    r"u_core\.u_bist\.fail",
    r"u_core\.u_bist\.check_large_early",
    r"u_core\.u_bist\.check_small_early",
    r"u_core\.u_bist\.bist_check_large",
    r"u_core\.u_bist\.bist_check_small",

    # ADC FIFO
    r"u_core\.u_fifo\.wr_active",
    r"u_core\.u_fifo\.wr_bin",
    r"u_core\.u_fifo\.wr_gray",
    r"u_core\.u_fifo\.rd_bin",
    r"u_core\.u_fifo\.rd_sent",
    r"u_core\.u_fifo\.rd_gray",
    r"u_core\.u_fifo\.rd_ready",
    r"u_core\.u_fifo\.u_rd_gray_sync\.stage1",
    r"u_core\.u_fifo\.u_rd_gray_sync\.q",
    r"u_core\.u_fifo\.u_wr_gray_sync\.stage1",
    r"u_core\.u_fifo\.u_wr_gray_sync\.q",
    r"u_core\.u_fifo\.fifo_drop_toggle",
    r"u_core\.u_fifo_reader\.slot_phase",
    r"u_core\.u_fifo_reader\.filled",
    r"u_core\.u_fifo_reader\.fifo_discard",
    r"u_core\.u_fifo_reader\.fifo_repeat",

    # frequency sources
    r"u_core\.u_sweep\.segment_end",
    r"u_core\.u_sweep\.backward",
    r"u_core\.u_hop\.dwell_count",
    r"u_core\.u_hop\.list_step",

    # modulation
    r"u_core\.u_(osc|interp)\.warm",           # one register after synthesis
    r"u_core\.u_osc\.mod",
    r"u_core\.u_interp\.mod0",
    r"u_core\.u_interp\.mod1",
    r"u_core\.u_depth\.fm",
    r"u_core\.u_depth\.pm",
    r"u_core\.u_depth\.gain",

    # on-the-fly CTRL fields
    r"u_core\.ctrl_line",

    # phase, amplitude and output stage
    r"u_core\.u_phase\.run_delay",
    r"u_core\.u_phase\.load",
    r"u_core\.u_phase\.phase_valid",
    r"u_core\.u_phase\.phase1",
    r"u_core\.u_p2a0\.valid_delay",            # lane 1 drives nothing and is removed
    r"u_core\.u_p2a0\.amp_valid",
    r"u_core\.u_output\.valid",
    r"u_core\.u_output\.dac_code",
]

SRAM_CONTROL_PINS = ["A_MEN", "A_WEN", "A_REN", "A_BIST_EN", "A_BIST_MEN", "A_BIST_WEN", "A_BIST_REN"]

STORAGE_MASTER = re.compile(r"sg13g2_(s?df\w+|dl[hl]\w+)$")
SRAM_MASTER = re.compile(r"RM_IHPSG13_\w+$")
INSTANCE_START = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
Q_PIN = re.compile(r"\.Q\(\s*(\\\S+|[\w\[\]]+)\s*\)")
ANONYMOUS = re.compile(r"_\d+_$")


def register_name(name):
    """Register path of a flop, without bit indices and the synthesis suffix."""
    name = name.lstrip("\\").split("$")[0]
    return re.sub(r"\[\d+\]", "", name)


def reference(instance):
    """Hierarchical reference to an instance below the testbench's dut."""
    if instance.startswith("\\"):
        return "dut." + instance + " "
    return "dut." + instance


def read_instances(path):
    """Yields (master, instance, text of the connection list) for every cell."""
    with open(path) as netlist:
        lines = iter(netlist)
        for line in lines:
            found = INSTANCE_START.match(line)
            if not found or found.group(1) in ("module", "input", "output", "wire", "assign"):
                continue
            text = line
            while not text.rstrip().endswith(");"):
                text += next(lines)
            yield found.group(1), found.group(2), text


def read_used_flops(path):
    """Instance and master of every flop in a metal fix's list of used spares."""
    flops = {}
    with open(path, newline="") as table:
        rows = csv.reader(table, delimiter="\t")
        header = next(rows, [])
        if "spare" not in header or "cell" not in header:
            raise ValueError(f"{path} has no columns spare and cell")
        for row in rows:
            if len(row) != len(header):
                line = "\t".join(row)
                raise ValueError(f"unparsed line in {path}: {line}")
            fields = dict(zip(header, row))
            if STORAGE_MASTER.match(fields["cell"]):
                flops[fields["spare"]] = fields["cell"]
    return flops


def main():
    parser = argparse.ArgumentParser(description="Selects the control flops for the four-state reset check.")
    parser.add_argument("netlist")
    parser.add_argument("checks", help="task check_control for the testbench")
    parser.add_argument("excluded", help="list of the registers left out")
    parser.add_argument("--used-spares", help="spares that a metal fix wired into the logic, as the ECO lists them")
    arguments = parser.parse_args()
    netlist = arguments.netlist
    checks_path = arguments.checks
    excluded_path = arguments.excluded
    patterns = [re.compile(pattern) for pattern in CONTROL_PATTERNS]
    matches = Counter()
    checks = []
    excluded = Counter()
    srams = 0

    # USED SPARE FLOPS
    # A register added by a metal fix sits in a spare flop, whose name tells nothing of its function.
    # Every spare flop that the fix used holds state, so each is checked as a control flop.
    used_flops = {}
    if arguments.used_spares:
        try:
            used_flops = read_used_flops(arguments.used_spares)
        except (OSError, ValueError) as error:
            print(error)
            print("RESET CHECK FAIL")
            sys.exit(1)
    used_found = set()

    # SELECTION
    # Synthesis leaves the odd flop with a numbered name. Its output net still
    # carries the register name, so that is matched instead.
    for master, instance, text in read_instances(netlist):
        if SRAM_MASTER.match(master):
            srams += 1
            for pin in SRAM_CONTROL_PINS:
                checks.append((reference(instance) + "." + pin, instance.lstrip("\\") + "/" + pin))
            continue
        if not STORAGE_MASTER.match(master):
            continue
        if instance in used_flops:
            if master != used_flops[instance]:
                print(f"used spare {instance} is {master} in the netlist and {used_flops[instance]} in the list")
                print("RESET CHECK FAIL")
                sys.exit(1)
            q_net = Q_PIN.search(text)
            q_name = q_net.group(1) if q_net else "open"
            print(f"used spare {instance} ({master}, Q {q_name}) checked as a control flop")
            used_found.add(instance)
            checks.append((reference(instance) + ".Q", instance))
            continue
        name = instance
        if ANONYMOUS.match(instance):
            q_net = Q_PIN.search(text)
            if q_net:
                name = q_net.group(1)
        register = register_name(name)
        selected = [index for index, pattern in enumerate(patterns) if pattern.fullmatch(register)]
        if not selected:
            excluded[register] += 1
            continue
        for index in selected:
            matches[index] += 1
        checks.append((reference(instance) + ".Q", name.lstrip("\\").split("$")[0]))

    # PATTERN COVERAGE
    unused = [CONTROL_PATTERNS[index] for index in range(len(patterns)) if matches[index] == 0]
    for pattern in unused:
        print(f"pattern {pattern} matches no flop")
    if srams != 6:
        print(f"found {srams} SRAM macros, expected 6")
    for instance in sorted(set(used_flops) - used_found):
        print(f"used spare {instance} is not a flop of the netlist")
    if unused or srams != 6 or used_found != set(used_flops):
        print("RESET CHECK FAIL")
        sys.exit(1)

    with open(checks_path, "w") as output:
        output.write("task automatic check_control;\n")
        for signal, label in checks:
            output.write(f'  check_bit({signal}, "{label}");\n')
        output.write("endtask\n")

    with open(excluded_path, "w") as output:
        for register in sorted(excluded):
            output.write(f"{register} {excluded[register]}\n")

    print(f"{len(patterns)} patterns select {len(checks) - 7 * srams - len(used_found)} flop and latch bits, "
          f"with {7 * srams} SRAM control pins")
    if used_flops:
        print(f"used spare flops from {arguments.used_spares}: {len(used_found)} checked as well")
    print(f"{sum(excluded.values())} flop bits in {len(excluded)} registers excluded as datapath, see {excluded_path}")


if __name__ == "__main__":
    main()
