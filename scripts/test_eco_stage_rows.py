"""Unit tests of the staging depth ECO on a small netlist of the same form."""

import unittest

import eco_stage_rows as eco


def netlist(gate_cell="OR2x2_ASAP7_75t_R", reset_register="load_rst_n$_DFF_P_", buffered=False):
    lines = ["module tlsu_top(clk, rst_n);", "  input clk;", "  input rst_n;"]
    lines += [f"  DFFHQNx1_ASAP7_75t_L load_rst_n$_DFF_P_ (\n    .QN(reset_n_q),\n    .CLK(clk),\n    .D(rst_n)\n  );",
              f"  DFFHQNx1_ASAP7_75t_L other$_DFF_P_ (\n    .QN(other_q),\n    .CLK(clk),\n    .D(rst_n)\n  );"]
    source = "other_q" if reset_register != "load_rst_n$_DFF_P_" else "reset_n_q"
    if buffered:
        lines.append(f"  BUFx4_ASAP7_75t_R reset_buffer (\n    .Y(reset_buffered),\n    .A({source})\n  );")
        source = "reset_buffered"
    for index in range(eco.SLICES):
        lines.append(f"  {gate_cell} gate_{index} (\n    .Y(d_{index}),\n    .A(next_{index}),\n    .B({source})\n  );")
        lines.append(f"  DFFHQNx1_ASAP7_75t_L \\u_load_engine.g_credit[{index}].credit_q[0]$_DFF_P_  (\n"
                     f"    .QN(q_{index}),\n    .CLK(clk),\n    .D(d_{index})\n  );")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


class StageRowsEco(unittest.TestCase):

    def test_edits_every_gate(self):
        text = eco.apply(netlist())
        self.assertEqual(text.count(eco.AND_CELL), eco.SLICES)
        self.assertNotIn("OR2x2", text)
        self.assertEqual(text.count(f".B({eco.RESET_NET})"), eco.SLICES)
        self.assertIn(f".A(reset_n_q)", text.split(eco.INVERTER)[1])
        self.assertLess(text.index(f"wire {eco.RESET_NET};"), text.index("gate_0"))

    def test_reset_through_buffers(self):
        text = eco.apply(netlist(buffered=True))
        self.assertIn(".A(reset_buffered)", text.split(eco.INVERTER)[1])

    def test_refuses_other_gate(self):
        with self.assertRaises(eco.EcoError):
            eco.apply(netlist(gate_cell="NOR2x1_ASAP7_75t_R"))

    def test_refuses_other_reset(self):
        with self.assertRaises(eco.EcoError):
            eco.apply(netlist(reset_register="other$_DFF_P_"))

    def test_refuses_second_pass(self):
        with self.assertRaises(eco.EcoError):
            eco.apply(eco.apply(netlist()))


if __name__ == "__main__":
    unittest.main()
