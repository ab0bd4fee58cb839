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



def inverse_rams(side, stages):
    base = "u_core.g_input[{}].u_band_ifft.".format(side)
    names = [base + "u_buffer.g_inferred.mem.0.{}".format(index) for index in range(6)]
    for stage in stages:
        for block in (0, 1):
            names.append(base + "u_lane.g_stage[{}].u_butterfly.g_ram.u_delay.g_block.u_ram."
                         "g_output_reg.g_block[{}].u_block.u_block".format(stage, block))
    names.append(base + "u_lane.g_stage[1].g_twiddle.u_twiddle.u_table.g_block.g_shared.u_block.u_block")
    return names


def ebr_sites(*rows):
    return ["X{}/Y{}/EBR{}".format(x, row, index) for row in rows for x in range(4, 122, 3) for index in range(4)]


def test_inverse_rams_sit_next_to_their_stage():
    mults = block_sites.assign(core_multipliers((1, 3, 5, 7)))
    names = inverse_rams(0, (0, 1, 2, 3)) + inverse_rams(1, (0, 1, 2, 3))
    names.append("u_core.g_input[0].u_spectrum.g_bank[0].g_half[0].u_ram")
    anchors = block_sites.ram_anchors(names, mults)
    assert len(anchors) == 2 * 15
    stage3 = "u_core.g_input[0].u_band_ifft.u_lane.g_stage[3].u_butterfly.g_ram.u_delay.g_block.u_ram.g_output_reg.g_block[0].u_block.u_block"
    assert anchors[stage3] == (22, 31)
    assert anchors["u_core.g_input[0].u_band_ifft.u_buffer.g_inferred.mem.0.0"] == (22, 49)
    sites = block_sites.assign_rams(anchors, ebr_sites(22))
    assert len(set(sites.values())) == len(sites)
    for name, site in sites.items():
        x = int(site[1:site.index("/")])
        assert abs(x - anchors[name][1]) <= 6


def forward_rams(side, lane):
    base = "u_core.g_input[{}].u_spectrum.u_lane_{}.".format(side, lane)
    names = []
    for stage in range(5):
        for block in (0, 1):
            names.append(base + "g_stage[{}].u_butterfly.g_ram.u_delay.g_block.u_ram."
                         "g_output_reg.g_block[{}].u_block.u_block".format(stage, block))
    names.append(base + "g_stage[1].g_twiddle.u_twiddle.u_table.g_block.g_shared.u_block.u_block")
    return names


def test_forward_rams_go_to_the_row_beside_their_lane():
    mults = block_sites.assign(core_multipliers((1, 3, 5, 7)))
    names = [name for side in (0, 1) for lane in ("even", "odd") for name in forward_rams(side, lane)]
    anchors = block_sites.ram_anchors(names, mults)
    assert len(anchors) == 44
    stage2 = "u_core.g_input[{}].u_spectrum.u_lane_{}.g_stage[2].u_butterfly.g_ram.u_delay.g_block.u_ram.g_output_reg.g_block[0].u_block.u_block"
    assert anchors[stage2.format(0, "even")] == (70, 13)
    assert anchors[stage2.format(0, "odd")] == (46, 13)
    assert anchors[stage2.format(1, "odd")] == (46, 105)
    sites = block_sites.assign_rams(anchors, ebr_sites(22, 46, 70))
    for name, site in sites.items():
        assert site.split("/")[1] == "Y{}".format(anchors[name][0])
        assert abs(int(site[1:site.index("/")]) - anchors[name][1]) <= 6


def test_forward_rams_without_their_row_fail():
    mults = block_sites.assign(core_multipliers((1, 3, 5, 7)))
    anchors = block_sites.ram_anchors(forward_rams(0, "odd"), mults)
    with pytest.raises(block_sites.SiteError):
        block_sites.assign_rams(anchors, ebr_sites(22, 70))


def test_inverse_rams_without_sites_fail():
    mults = block_sites.assign(core_multipliers((1, 3, 5, 7)))
    anchors = block_sites.ram_anchors(inverse_rams(0, (0, 1, 2, 3)), mults)
    with pytest.raises(block_sites.SiteError):
        block_sites.assign_rams(anchors, ["X4/Y22/EBR0", "X4/Y22/EBR1"])
