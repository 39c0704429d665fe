"""Unit tests of the skip enable ECO on a small netlist of the same form."""

import unittest

import eco_skip_enable as eco
from eco_stage_rows import EcoError


def netlist(between="INVx1_ASAP7_75t_R", early_fanout=False):
    lines = ["module tlsu_top(clk, enable);", "  input clk;", "  input enable;"]
    lines.append("  INVx1_ASAP7_75t_R enable_inverter (\n    .Y(enable_true),\n    .A(enable)\n  );")
    lines.append("  DFFHQNx1_ASAP7_75t_L \\u_sequencer.skip_early$_DFF_P_  (\n"
                 "    .QN(early_n),\n    .CLK(clk),\n    .D(enable_true)\n  );")
    lines.append(f"  {between} skip_inverter (\n    .Y(skip_d),\n    .A(early_n)\n  );")
    if early_fanout:
        lines.append("  INVx1_ASAP7_75t_R other (\n    .Y(other_y),\n    .A(early_n)\n  );")
    lines.append("  DFFHQNx1_ASAP7_75t_L \\u_sequencer.skip_q$_DFF_P_  (\n"
                 "    .QN(skip_n),\n    .CLK(clk),\n    .D(skip_d)\n  );")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


class SkipEnableEco(unittest.TestCase):

    def test_removes_the_early_register(self):
        text = eco.apply(netlist())
        self.assertNotIn("skip_early", text)
        self.assertNotIn("skip_inverter", text)
        self.assertIn(".D(enable_true)\n  );", text.split("skip_q$_DFF_P_")[1])
        self.assertIn("enable_inverter", text)

    def test_refuses_other_cell(self):
        with self.assertRaises(EcoError):
            eco.apply(netlist(between="BUFx2_ASAP7_75t_R"))

    def test_refuses_second_load(self):
        with self.assertRaises(EcoError):
            eco.apply(netlist(early_fanout=True))

    def test_refuses_second_pass(self):
        with self.assertRaises(EcoError):
            eco.apply(eco.apply(netlist()))

    def test_chain_list(self):
        chains = "scan_in_0 a$_DFF_P_ u_sequencer.skip_early$_DFF_P_ b$_DFF_P_\nscan_in_1 c$_DFF_P_\n"
        self.assertEqual(eco.apply_chains(chains), "scan_in_0 a$_DFF_P_ b$_DFF_P_\nscan_in_1 c$_DFF_P_\n")
        with self.assertRaises(EcoError):
            eco.apply_chains(eco.apply_chains(chains))


if __name__ == "__main__":
    unittest.main()
