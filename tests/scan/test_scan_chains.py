"""Bad cases of the scan trace's balance bound (tests/scan/scan_chains.py), which the shift
simulation of a real netlist never reaches."""
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import scan_chains  # noqa: E402


def test_layout_chains_pass():
    # the routed layouts' 16 chains of 1311 and 1312 flops
    assert scan_chains.balance_error([1311] * 9 + [1312] * 7) is None


def test_spread_at_bound_passes():
    # 1 % of 1312 flops is 13.12, so a spread of 13 flops is the widest that passes
    assert scan_chains.balance_error([1299] + [1312] * 15) is None


def test_spread_over_bound_fails():
    error = scan_chains.balance_error([1298] + [1312] * 15)
    assert error == "chains are not balanced: lengths 1298 to 1312"


def test_short_chains_take_two_flops():
    assert scan_chains.balance_error([10, 12]) is None
    assert scan_chains.balance_error([10, 13]) is not None
