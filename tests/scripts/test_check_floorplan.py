import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CHECK = ROOT / "scripts" / "check_floorplan.py"
SETTINGS = ROOT / "flow" / "settings.tcl"
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
LEFS = [
    KIT / "sg13g2_stdcell" / "lef" / "sg13g2_stdcell.lef",
    KIT / "sg13g2_sram" / "lef" / "RM_IHPSG13_1P_256x64_c2_bm_bist.lef",
    KIT / "sg13g2_sram" / "lef" / "RM_IHPSG13_1P_256x48_c2_bm_bist.lef",
]
BANK = "RM_IHPSG13_1P_256x64_c2_bm_bist"
TABLE = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# A layout on the planned outline: the twelve macros where the floorplan puts them, large
# buffers for the cell area, and eight chains of two flip-flops each.
CORE = (9600, 7560, 2649600, 1655640)          # 2640 x 1648.08 um, 436 rows
DIE = (0, 0, 2659200, 1663200)
BANK_SIZE = (784480, 118780)
TABLE_SIZE = (596480, 118780)
BANK_X = (29760, 1845120)
BANK_Y = {0: (1000460, "N"), 1: (779620, "FS"), 2: (620840, "N"), 3: (400000, "FS")}
MAP_X = (148160, 972640, 1797120)
MAP_Y = 9740
TABLE_PLACE = (1031360, 1400000)
FILLERS = 35287                                  # sg13g2_buf_16 of 45.36 um2, for 62 %


def halo(x, y, size, pins_north):
    north = 5000 if pins_north else 20000
    south = 20000 if pins_north else 5000
    x0, y0 = max(x - 20000, CORE[0]), max(y - south, CORE[1])
    x1, y1 = min(x + size[0] + 20000, CORE[2]), min(y + size[1] + north, CORE[3])
    return x0, y0, x1, y1


def layout_text():
    components = []
    blockages = []
    for index in range(8):
        column, level = divmod(index, 4)
        x, (y, orient) = BANK_X[column], BANK_Y[level]
        name = "gen_bank\\[%d\\].u_bank.u_sram.u_macro" % index
        components.append("- %s %s + FIXED ( %d %d ) %s ;" % (name, BANK, x, y, orient))
        blockages.append((name, halo(x, y, BANK_SIZE, orient == "FS")))
    for index, x in enumerate(MAP_X):
        name = "u_interp.gen_map\\[%d\\].u_map.u_macro" % index
        components.append("- %s %s + FIXED ( %d %d ) FS ;" % (name, BANK, x, MAP_Y))
        blockages.append((name, halo(x, MAP_Y, BANK_SIZE, True)))
    components.append("- u_seq.u_table.u_macro %s + FIXED ( %d %d ) N ;" % ((TABLE,) + TABLE_PLACE))
    blockages.append(("u_seq.u_table.u_macro", halo(*TABLE_PLACE, TABLE_SIZE, False)))
    for index in range(FILLERS):
        components.append("- filler_%d sg13g2_buf_16 + PLACED ( %d %d ) N ;" % (
            index, 20000 + (index % 400) * 4000, 20000 + (index // 400) * 3780))

    nets = []
    for chain in range(8):
        first, second = "chain_%d_a" % chain, "chain_%d_b" % chain
        components.append("- %s sg13g2_sdfrbpq_1 + PLACED ( %d 1500000 ) N ;" % (first, 100000 * chain + 20000))
        components.append("- %s sg13g2_sdfrbpq_1 + PLACED ( %d 1480000 ) N ;" % (second, 100000 * chain + 20000))
        components.append("- scan_gate_%d sg13g2_and2_1 + PLACED ( %d 1460000 ) N ;" % (chain, 100000 * chain + 20000))
        head = first
        if chain == 7:
            components.append("- scan_lockup_7 sg13g2_dllrq_1 + PLACED ( 800000 1440000 ) N ;")
            nets.append("- link_7 ( %s Q ) ( scan_lockup_7 D ) ;" % first)
            nets.append("- lockup_7 ( scan_lockup_7 Q ) ( %s SCD ) ;" % second)
        else:
            nets.append("- link_%d ( %s Q ) ( %s SCD ) ;" % (chain, first, second))
        nets.append("- scan_in[%d] ( PIN scan_in[%d] ) ( %s SCD ) ;" % (chain, chain, head))
        nets.append("- tail_%d ( %s Q ) ( scan_gate_%d A ) ;" % (chain, second, chain))
        nets.append("- scan_out[%d] ( PIN scan_out[%d] ) ( scan_gate_%d X ) ;" % (chain, chain, chain))

    # Chain 0 starts on a falling-edge flip-flop, and chain 7 on one of fabric_clk.
    components.append("- clock_inverter sg13g2_inv_1 + PLACED ( 20000 1440000 ) N ;")
    rising = ["( chain_%d_b CLK )" % chain for chain in range(8)] + ["( chain_%d_a CLK )" % chain for chain in range(1, 7)]
    nets.append("- core_clk ( PIN core_clk ) ( clock_inverter A ) %s ;" % " ".join(rising))
    nets.append("- core_clk_n ( clock_inverter Y ) ( chain_0_a CLK ) ;")
    nets.append("- fabric_clk ( PIN fabric_clk ) ( chain_7_a CLK ) ( scan_lockup_7 GATE_N ) ;")

    pins = [
        ("smp_data[0]", "INPUT", "Metal3", (500, 831600)),
        ("fabric_clk", "INPUT", "Metal2", (1324800, 1662700)),
        ("est_data[0]", "OUTPUT", "Metal3", (2658700, 831600)),
        ("ahb_hsel", "INPUT", "Metal2", (1200000, 1662700)),
        ("core_clk", "INPUT", "Metal2", (1329600, 1662700)),
    ]
    pins += [("scan_in[%d]" % i, "INPUT", "Metal2", (1000000 + 4800 * i, 1662700)) for i in range(8)]
    pins += [("scan_out[%d]" % i, "OUTPUT", "Metal2", (1600000 + 4800 * i, 1662700)) for i in range(8)]
    pin_lines = ["- %s + NET %s + DIRECTION %s + USE SIGNAL + PORT + LAYER %s ( -100 -500 ) ( 100 500 ) "
                 "+ PLACED ( %d %d ) N ;" % (name, name, direction, layer, x, y)
                 for name, direction, layer, (x, y) in pins]
    pin_lines += ["- %s + NET %s + SPECIAL + DIRECTION INOUT + USE %s + PORT + LAYER TopMetal1 "
                  "( -3000 -800000 ) ( 3000 800000 ) + FIXED ( %d 831600 ) N ;" % (net, net, use, x)
                  for net, use, x in (("VDD", "POWER", 1324600), ("VSS", "GROUND", 1334600))]

    rows = ["ROW ROW_%d CoreSite %d %d %s DO 5500 BY 1 STEP 480 0 ;" % (
        k, CORE[0], CORE[1] + 3780 * k, "N" if k % 2 == 0 else "FS") for k in range(436)]
    return "\n".join([
        "VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN kf_observer ;",
        "UNITS DISTANCE MICRONS 1000 ;",
        "DIEAREA ( %d %d ) ( %d %d ) ;" % DIE,
        *rows,
        "COMPONENTS %d ;" % len(components), *["    " + c for c in components], "END COMPONENTS",
        "PINS %d ;" % len(pin_lines), *["    " + p for p in pin_lines], "END PINS",
        "BLOCKAGES %d ;" % len(blockages),
        *["    - PLACEMENT + COMPONENT %s RECT ( %d %d ) ( %d %d ) ;" % ((name,) + box) for name, box in blockages],
        "END BLOCKAGES",
        "SPECIALNETS 2 ;",
        "    - VDD ( * VDD ) + USE POWER",
        "      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 9600 11340 ) ( 2649600 11340 )",
        "      NEW TopMetal1 6000 + SHAPE STRIPE ( 1324600 7340 ) ( 1324600 1655860 ) ;",
        "    - VSS ( * VSS ) + USE GROUND",
        "      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 9600 7560 ) ( 2649600 7560 )",
        "      NEW TopMetal1 6000 + SHAPE STRIPE ( 1334600 7340 ) ( 1334600 1655860 ) ;",
        "END SPECIALNETS",
        "NETS %d ;" % len(nets), *["    " + n for n in nets], "END NETS",
        "END DESIGN", ""])


def run_check(tmp_path, text, settings=SETTINGS):
    layout = tmp_path / "layout.def"
    layout.write_text(text)
    command = [sys.executable, str(CHECK), "--settings", str(settings), "--outline", str(layout),
               "--placed", str(layout), "--lef", *map(str, LEFS)]
    return subprocess.run(command, capture_output=True, text=True)


@pytest.fixture(scope="module")
def good():
    missing = [str(lef) for lef in LEFS if not lef.exists()]
    assert not missing, "kit views missing: %s" % missing
    return layout_text()


def test_good_layout_passes(tmp_path, good):
    result = run_check(tmp_path, good)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "0 missed" in result.stdout


@pytest.mark.parametrize("old, new, miss", [
    ("gen_bank\\[0\\].u_bank.u_sram.u_macro %s + FIXED ( 29760 1000460 ) N" % BANK,
     "gen_bank\\[0\\].u_bank.u_sram.u_macro %s + FIXED ( 29760 1000460 ) FS" % BANK,
     "gen_bank[0].u_bank.u_sram.u_macro faces north"),
    ("u_seq.u_table.u_macro %s + FIXED ( 1031360 1400000 ) N" % TABLE,
     "u_seq.u_table.u_macro %s + FIXED ( 1031360 1400000 ) FS" % TABLE,
     "u_seq.u_table.u_macro faces north"),
    ("LAYER Metal3 ( -100 -500 ) ( 100 500 ) + PLACED ( 500 831600 )",
     "LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 900000 1662700 )",
     "smp_data[0] on the north edge"),
    ("LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 1329600 1662700 )",
     "LAYER TopMetal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 1329600 1662700 )",
     "core_clk on TopMetal2"),
    ("NEW TopMetal1 6000 + SHAPE STRIPE ( 1324600 7340 )",
     "NEW TopMetal2 6000 + SHAPE STRIPE ( 1324600 7340 )",
     "supply net VDD has wires on TopMetal2"),
    ("RECT ( 9760 995460 )", "RECT ( 19760 995460 )",
     "gen_bank[0].u_bank.u_sram.u_macro halo 10.00 um on the west"),
    ("( 1845120 400000 ) FS", "( 1835520 400000 ) FS", "east column 29.60 um from the core edge at row 3"),
    ("( 29760 400000 ) FS", "( 39360 400000 ) FS", "west column 29.76 um from the core edge at row 3"),
    ("( 29760 400000 ) FS", "( 29760 403780 ) FS", "row 3 at y 403.78 in the west and 400.00 in the east"),
    ("- link_3 ( chain_3_a Q ) ( chain_3_b SCD ) ;", "- link_3 ( chain_3_a Q ) ;",
     "chain 3 does not reach scan_out[3]"),
    ("- filler_0 sg13g2_buf_16", "- filler_0 sg13g2_dfrbpq_1", "flip-flops are not sg13g2_sdfrbpq_1"),
    ("( PIN fabric_clk ) ( chain_7_a CLK )", "( PIN fabric_clk ) ( chain_6_a CLK )",
     "fabric_clk flip-flops outside the head of chain 7"),
])
def test_bad_layout_fails(tmp_path, good, old, new, miss):
    assert old in good
    result = run_check(tmp_path, good.replace(old, new, 1))
    assert result.returncode == 1, result.stdout + result.stderr
    assert miss in result.stdout, result.stdout


def test_falling_edge_late_fails(tmp_path, good):
    swapped = good.replace("( chain_0_b CLK )", "( chain_0_x CLK )").replace("( chain_0_a CLK )", "( chain_0_b CLK )")
    result = run_check(tmp_path, swapped.replace("( chain_0_x CLK )", "( chain_0_a CLK )"))
    assert result.returncode == 1
    assert "chain 0 has a falling-edge flip-flop after a rising-edge one" in result.stdout, result.stdout


def test_falling_edge_after_lockup_latch_fails(tmp_path, good):
    moved = good.replace(" ( chain_7_b CLK )", "").replace("( chain_0_a CLK ) ;", "( chain_0_a CLK ) ( chain_7_b CLK ) ;")
    result = run_check(tmp_path, moved)
    assert result.returncode == 1
    assert "chain 7 has chain_7_b after its lockup latch, not a rising-edge core_clk flip-flop" in result.stdout, \
        result.stdout


def test_bad_settings_fail(tmp_path, good):
    settings = tmp_path / "settings.tcl"
    settings.write_text(SETTINGS.read_text().replace("set core_utilization 0.62", "set core_utilization 0.70"))
    result = run_check(tmp_path, good, settings)
    assert result.returncode == 1
    assert "core_utilization 0.70" in result.stdout


def test_too_few_cells_fail(tmp_path, good):
    lines = [line for line in good.splitlines() if not line.strip().startswith("- filler_3")]
    result = run_check(tmp_path, "\n".join(lines))
    assert result.returncode == 1
    assert "outline: utilization" in result.stdout


def test_missing_file_fails(tmp_path):
    command = [sys.executable, str(CHECK), "--settings", str(SETTINGS), "--outline", str(tmp_path / "none.def"),
               "--placed", str(tmp_path / "none.def"), "--lef", *map(str, LEFS)]
    assert subprocess.run(command, capture_output=True).returncode != 0
