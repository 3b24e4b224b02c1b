#!/usr/bin/env python3
# =============================================================================
# equiv_inverted_output.py   Netlist copy with one capture output inverted
# =============================================================================
# cap_out_data[5] leaves through an added inverter. The equivalence check
# must find this copy different from the RTL (exit 1).

import re
import sys

netlist_path, output_path = sys.argv[1], sys.argv[2]
text = open(netlist_path).read()
port = r"cap_out_data\[5\]"

driver = re.compile(r"\.(Y|QN|Q)\(\s*" + port + r"\s*\)")
if len(driver.findall(text)) != 1:
    sys.exit(f"equiv_inverted_output: no single driver of cap_out_data[5] in {netlist_path}")
text = driver.sub(r".\1(equiv_case_net)", text)

header_end = text.index(";", text.index("module tpg_top")) + 1
end = text.rindex("endmodule")
text = (text[:header_end] + "\n  wire equiv_case_net;" + text[header_end:end]
        + "  INVx1_ASAP7_75t_R equiv_case_invert (.A(equiv_case_net), .Y(cap_out_data[5]));\n" + text[end:])
open(output_path, "w").write(text)
