import sys
from pathlib import Path

HEADER = """*SPEF "ieee 1481-1999"
*DESIGN "dcv_tile"
*DATE "Sun Dec 27 00:00:00 2026"
*VENDOR "dcv"
*PROGRAM "tests/cases/view_check/write_spef.py"
*VERSION "1.0"
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 KOHM
*L_UNIT 1 HENRY

"""


# A two-node line from the driver to every load
def net(name, driver, loads, cap=0.5, res=0.05):
    lines = [f"*D_NET {name} {cap * 2:.3f}", "*CONN"]
    lines += [f"*{kind} {node} {direction}" for kind, node, direction in [driver, *loads]]
    lines += ["*CAP", f"1 {name}:1 {cap:.3f}", f"2 {name}:2 {cap:.3f}", "*RES",
              f"1 {driver[1]} {name}:1 {res:.3f}", f"2 {name}:1 {name}:2 {res:.3f}"]
    lines += [f"{index} {name}:2 {node} {res:.3f}" for index, (_, node, _) in enumerate(loads, start=3)]
    lines += ["*END", "", ""]
    return "\n".join(lines)


def tile():
    text = HEADER
    text += net("clk", ("P", "clk", "I"), [("I", "clk_root_buf:A", "I")])
    text += net("clk_root", ("I", "clk_root_buf:Y", "O"), [("I", "clk_leaf_buf:A", "I")])
    text += net("clk_local", ("I", "clk_leaf_buf:Y", "O"),
                [("I", "first_q:CLK", "I"), ("I", "second_q:CLK", "I")])
    text += net("d", ("P", "d", "I"), [("I", "hold_first:A", "I")])
    text += net("d_held", ("I", "hold_first:Y", "O"), [("I", "hold_second:A", "I")])
    text += net("d_late", ("I", "hold_second:Y", "O"), [("I", "first_q:D", "I")])
    text += net("first_n", ("I", "first_q:QN", "O"), [("I", "second_q:D", "I")])
    text += net("second_n", ("I", "second_q:QN", "O"), [("I", "out_buf:A", "I")])
    text += net("q", ("I", "out_buf:Y", "O"), [("P", "q", "O")])
    return text


if __name__ == "__main__":
    folder = Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "dcv_tile.spef").write_text(tile())
