FLOPS = 6
CHAINS = 8

PORTS = [
    ("input", "core_clk", 1), ("input", "fabric_clk", 1), ("input", "core_rst_n", 1),
    ("input", "smp_strobe", 1), ("input", "smp_valid", 1), ("input", "smp_data", 64),
    ("output", "smp_ready", 1), ("output", "est_valid", 1), ("output", "est_last", 1),
    ("output", "est_error", 1), ("output", "est_data", 64), ("input", "ahb_hresetn", 1),
    ("input", "ahb_hsel", 1), ("input", "ahb_haddr", 16), ("input", "ahb_htrans", 2),
    ("input", "ahb_hwrite", 1), ("input", "ahb_hsize", 3), ("input", "ahb_hburst", 3),
    ("input", "ahb_hprot", 4), ("input", "ahb_hmastlock", 1), ("input", "ahb_hready", 1),
    ("input", "ahb_hwdata", 32), ("output", "ahb_hreadyout", 1), ("output", "ahb_hresp", 1),
    ("output", "ahb_hrdata", 32), ("input", "scan_en", 1), ("input", "test_mode", 1),
    ("input", "scan_in", 8), ("output", "scan_out", 8),
]


def flop(name, clock, reset, scan_data, q):
    return ("sg13g2_sdfrbpq_1 \\%s  (.CLK(%s), .D(%s), .RESET_B(%s), .SCD(%s), .SCE(scan_enable), .Q(%s));"
            % (name, clock, q, reset, scan_data, q))


# A netlist with the block's ports and eight chains of six flip-flops. Chains 0 to 6 start with
# two falling-edge flip-flops, and chain 7 with two fabric_clk flip-flops and a lockup latch,
# followed by rising-edge ones. Every flip-flop holds its value in functional mode and resets to 0.
# est_valid is the last flip-flop of chain 0.
def netlist(cut=None, unexpected=None, long_chain=None, no_lockup=False, rising_first=None,
            unchained=False, no_reset=False, falling_after_lockup=False):
    lines = ["module kf_observer (%s);" % ", ".join(name for _, name, _ in PORTS)]
    for direction, name, width in PORTS:
        lines.append(" %s %s%s;" % (direction, "[%d:0] " % (width - 1) if width > 1 else "", name))
    lines += [
        " sg13g2_inv_1 clock_inverter (.A(core_clk), .Y(core_clk_n));",
        " sg13g2_buf_2 scan_enable_buffer (.A(scan_en), .X(scan_enable));",
        " sg13g2_tielo tie_low (.L_LO(low));",
        " sg13g2_tiehi tie_high (.L_HI(high));",
    ]

    for chain in range(CHAINS):
        count = FLOPS + (1 if chain == long_chain else 0)
        previous = "scan_in[%d]" % chain
        for index in range(count):
            name = "chain%d.flop[%d]" % (chain, index)
            q = "chain%d_q%d" % (chain, index)
            if chain == CHAINS - 1 and index < 2:
                clock, reset = "fabric_clk", "ahb_hresetn"
            else:
                falling = index in (2, 3) and falling_after_lockup if chain == CHAINS - 1 else index < 2
                if chain == rising_first:
                    falling = index >= count - 2
                clock, reset = ("core_clk_n" if falling else "core_clk"), "core_rst_n"
            if no_reset and chain == 0 and index == count - 1:
                reset = "high"
            if chain == CHAINS - 1 and index == 2 and not no_lockup:
                lines.append(" sg13g2_dllrq_1 scan_lockup_7 (.D(%s), .GATE_N(fabric_clk), .RESET_B(high), .Q(lockup_q));"
                             % previous)
                previous = "lockup_q"
            if chain == 1 and index == 3:
                lines.append(" sg13g2_buf_2 chain1_buffer (.A(%s), .X(chain1_buffered));" % previous)
                previous = "chain1_buffered"
            if chain == 2 and index == 4:
                lines.append(" sg13g2_inv_1 chain2_inverter (.A(%s), .Y(chain2_inverted));" % previous)
                previous = "chain2_inverted"
            if chain == 6 and index == 1:
                lines.append(" sg13g2_antennanp chain6_diode (.A(%s));" % previous)
            if chain == unexpected and index == 4:
                lines.append(" sg13g2_nand2_1 chain%d_nand (.A(%s), .B(%s), .Y(chain%d_nand_y));"
                             % (chain, previous, previous, chain))
                previous = "chain%d_nand_y" % chain
            scan_data = "" if cut == (chain, index) else previous
            lines.append(" " + flop(name, clock, reset, scan_data, q))
            previous = q
        lines.append(" sg13g2_and2_1 scan_gate_%d (.A(scan_enable), .B(%s), .X(scan_out[%d]));"
                     % (chain, previous, chain))
        if chain == 0:
            lines.append(" sg13g2_buf_1 est_valid_buffer (.A(%s), .X(est_valid));" % previous)

    if unchained:
        lines.append(" " + flop("spare.flop", "core_clk", "core_rst_n", "low", "spare_q"))

    for name in ("smp_ready", "est_last", "est_error", "ahb_hresp"):
        lines.append(" assign %s = low;" % name)
    lines.append(" assign ahb_hreadyout = high;")
    for name, width in (("est_data", 64), ("ahb_hrdata", 32)):
        for index in range(width):
            lines.append(" assign %s[%d] = low;" % (name, index))
    lines.append("endmodule")
    return "\n".join(lines) + "\n"
