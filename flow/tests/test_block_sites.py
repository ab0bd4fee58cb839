import pathlib
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "flow"))

import block_sites  # noqa: E402


def core_multipliers(inverse_stages):
    names = []
    for side in (0, 1):
        base = "u_core.g_input[{}].".format(side)
        for lane in ("even", "odd"):
            for stage in (1, 3, 5, 7, 9):
                for product in ("rr", "ri", "ir", "ii"):
                    names.append(base + "u_spectrum.u_lane_{}.g_stage[{}].g_twiddle.u_twiddle."
                                 "u_product.u_{}.u_mult".format(lane, stage, product))
        for product in ("rr", "ri", "ir", "ii"):
            names.append(base + "u_spectrum.u_combine.u_{}.u_mult".format(product))
            names.append(base + "u_spectrum.u_split.u_{}.u_mult".format(product))
            names.append(base + "u_band_select.u_mul_{}.u_mult".format(product))
            for stage in inverse_stages:
                names.append(base + "u_band_ifft.u_lane.g_stage[{}].g_twiddle.u_twiddle."
                             "u_product.u_{}.u_mult".format(stage, product))
        names.append(base + "u_band_ifft.u_power_i.u_mult")
        names.append(base + "u_band_ifft.u_power_q.u_mult")
    return names


@pytest.mark.parametrize("variant, inverse_stages, count", [
    ("wide", (1, 3, 5, 7), 140),
    ("narrow", (1, 3, 5), 132),
])
def test_every_multiplier_has_its_own_site(variant, inverse_stages, count):
    sites = block_sites.assign(core_multipliers(inverse_stages))
    assert len(sites) == count
    assert len(set(sites.values())) == count


def test_sites_follow_the_side_and_row():
    sites = block_sites.assign(core_multipliers((1, 3, 5, 7)))
    first = "u_core.g_input[{}].u_spectrum.u_lane_even.g_stage[1].g_twiddle.u_twiddle.u_product.u_rr.u_mult"
    assert sites[first.format(0)] == "X4/Y58/MULT18_0"
    assert sites[first.format(1)] == "X114/Y58/MULT18_0"
    assert sites["u_core.g_input[0].u_band_select.u_mul_ii.u_mult"] == "X54/Y10/MULT18_5"
    assert sites["u_core.g_input[1].u_band_ifft.u_power_q.u_mult"] == "X115/Y10/MULT18_1"


@pytest.mark.parametrize("name", [
    "u_shell.u_dma.u_mult",
    "u_core.g_input[0].u_spectrum.u_extra.u_rr.u_mult",
    "u_core.g_input[0].u_band_ifft.u_lane.g_stage[9].g_twiddle.u_twiddle.u_product.u_rr.u_mult",
])
def test_unknown_or_surplus_multiplier_fails(name):
    with pytest.raises(block_sites.SiteError):
        block_sites.assign(core_multipliers((1, 3, 5, 7)) + [name])

