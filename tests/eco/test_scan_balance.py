# ------------------------------------------------------------------------------
# test_scan_balance.py   Chain tracing and the chain balance of ECO flops
# ------------------------------------------------------------------------------

import os
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "eco"))
from scan_balance import Chains, choose_partners, hungarian  # noqa: E402

LIBRARY = {
    "SDF": {"inputs": ["CLK", "D", "SE", "SI"], "outputs": {"QN": None}},
    "BUF": {"inputs": ["A"], "outputs": {"Y": "A"}},
}


class Netlist:
    """Chains of the given lengths, the first with a buffer after its first
    flop; flop names carry their unit (u0, u1)."""

    def __init__(self, lengths=(3, 5)):
        self.cells = {}
        self.inputs = [f"scan_in[{k}]" for k in range(len(lengths))]
        self.outputs = [f"scan_out[{k}]" for k in range(len(lengths))]
        for chain, length in enumerate(lengths):
            net = f"scan_in[{chain}]"
            for index in range(length):
                name = f"u{chain}.f{index}"
                output = f"n{chain}_{index}"
                self.cells[name] = ["SDF", {"CLK": "clk", "D": "d", "SE": "se", "SI": net, "QN": output}]
                net = output
                if chain == 0 and index == 0:
                    self.cells["buf0"] = ["BUF", {"A": output, "Y": "b0"}]
                    net = "b0"


def positions(netlist):
    return {name: (float(name[-1]), 10.0 * int(name[1])) for name in netlist.cells if "." in name}


def test_trace():
    chains = Chains(Netlist(), LIBRARY)
    assert chains.lengths() == [3, 5]
    assert chains.chains[0] == ["u0.f0", "u0.f1", "u0.f2"]
    assert chains.direct["u0.f0"] is False and chains.direct["u0.f1"] is True
    assert chains.successor["u1.f4"] is None


def test_balance_prefers_short_chain():
    netlist = Netlist(lengths=(4, 6))
    chains = Chains(netlist, LIBRARY)
    # Both new flops sit beside unit 1, whose chain is the longer: the
    # balance still puts them on chain 0, after a linkable register of it.
    wanted = [("u1.new0", (1.0, 10.0), "u1.", 0), ("u1.new1", (2.0, 10.0), "u1.", 0)]
    partners, lines = choose_partners(chains, positions(netlist), wanted, [[0, 1]])
    assert {chains.chain_of[p] for p in partners.values()} == {0}
    assert len(set(partners.values())) == 2
    assert "after 6 6" in lines[-1]


def test_balance_fails_without_room():
    netlist = Netlist(lengths=(2, 2))
    chains = Chains(netlist, LIBRARY)
    # Chain 0 has one linkable register (its first flop feeds a buffer and its
    # last the end), so a second new flop on it finds no partner.
    wanted = [(f"u0.new{i}", (0.0, 0.0), "u0.", 0) for i in range(4)]
    with pytest.raises(SystemExit):
        choose_partners(chains, positions(netlist), wanted, [[0, 1]])


def test_hungarian():
    cost = [[4, 1, 3], [2, 0, 5], [3, 2, 2]]
    assert hungarian(cost) == [1, 0, 2]
