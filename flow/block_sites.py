# usage: nextpnr-ecp5 ... --pre-place flow/block_sites.py
#        python3 flow/block_sites.py NETLIST.json
import json
import re
import sys

# Blocks of four multiplier sites (x, x+1, x+4, x+5), from the device edge inward on each side
# of the clock spine. Input A takes the left blocks and input B the right ones ("Floorplan").
BLOCKS = {0: [4, 13, 22, 31, 40, 49, 58], 1: [114, 105, 96, 87, 78, 69]}
OFFSETS = [0, 1, 4, 5]
PRODUCT = {"rr": 0, "ri": 1, "ir": 2, "ii": 3}
LANE_ROW = {"even": 58, "odd": 34}

CELL = re.compile(r"^u_core\.g_input\[(\d)\]\.(.*)\.u_mult$")
STAGE = re.compile(r"g_stage\[(\d+)\]\.g_twiddle\.u_twiddle\.u_product\.u_(rr|ri|ir|ii)$")


class SiteError(Exception):
    pass


# The forward lanes run along rows 58 and 34 from the edge inward, one block per twiddle
# stage, and the combination and split sit at their inner end. Row 10 carries the window
# multiply and then the inverse lane outward, with the magnitude at the end.
def assign(names):
    stages = {}
    for name in names:
        match = CELL.match(name)
        if not match:
            raise SiteError("multiplier outside the core: " + name)
        path = match.group(2)
        stage = STAGE.search(path)
        if stage:
            unit = path[:stage.start()]
            stages.setdefault((int(match.group(1)), unit), set()).add(int(stage.group(1)))

    sites = {}
    for name in names:
        match = CELL.match(name)
        side = int(match.group(1))
        path = match.group(2)
        blocks = BLOCKS[side]
        stage = STAGE.search(path)
        if stage:
            unit = path[:stage.start()]
            order = sorted(stages[(side, unit)]).index(int(stage.group(1)))
            slot = PRODUCT[stage.group(2)]
            lane = re.match(r"u_spectrum\.u_lane_(even|odd)\.$", unit)
            if lane:
                row, block = LANE_ROW[lane.group(1)], order
            elif unit == "u_band_ifft.u_lane.":
                row, block = 10, 4 - order
            else:
                raise SiteError("unknown transform lane: " + name)
        else:
            product = re.match(r"u_spectrum\.u_(combine|split)\.u_(rr|ri|ir|ii)$", path)
            window = re.match(r"u_band_select\.u_mul_(rr|ri|ir|ii)$", path)
            power = re.match(r"u_band_ifft\.u_power_(i|q)$", path)
            if product:
                row = 58 if product.group(1) == "combine" else 34
                block, slot = 5, PRODUCT[product.group(2)]
            elif window:
                row, block, slot = 10, 5, PRODUCT[window.group(1)]
            elif power:
                # after the last inverse stage, one block further out
                last = 4 - len(stages[(side, "u_band_ifft.u_lane.")])
                row, block, slot = 10, last, {"i": 0, "q": 1}[power.group(1)]
            else:
                raise SiteError("no site rule for " + name)
        if block < 0 or block >= len(blocks):
            raise SiteError("no block {} on side {} for {}".format(block, side, name))
        x = blocks[block] + OFFSETS[slot]
        sites[name] = "X{}/Y{}/MULT18_{}".format(x, row, OFFSETS[slot])

    taken = {}
    for name, site in sites.items():
        if site in taken:
            raise SiteError("{} and {} share {}".format(taken[site], name, site))
        taken[site] = name
    return sites


# The inverse lane's delay and twiddle RAMs and its input buffer go to row 22, the block RAM
# row nearest the lane's multipliers in row 10. Left free, the static placer put one delay RAM
# of the wide lane 61 columns from its butterfly, and clk_dp missed on that route. The forward
# lanes' delay and twiddle RAMs go to the rows beside their multipliers the same way, the even
# lane (row 58) to row 70 and the odd lane (row 34) to row 46, because left free they sat up to
# 119 tiles from their butterflies.
RAM_ROWS = {"inverse": 22, "even": 70, "odd": 46}
RAM = re.compile(r"^u_core\.g_input\[(\d)\]\.(?:u_band_ifft\.(?:u_lane\.g_stage\[(\d+)\]|(u_buffer))"
                 r"|u_spectrum\.u_lane_(even|odd)\.g_stage\[(\d+)\])\.")
TWIDDLE = re.compile(r"^u_core\.g_input\[(\d)\]\.(u_band_ifft\.u_lane|u_spectrum\.u_lane_even|u_spectrum\.u_lane_odd)"
                     r"\.g_stage\[(\d+)\]\.g_twiddle\.u_twiddle\.u_product\.u_rr\.")
MULT_X = re.compile(r"^X(\d+)/")
# the multiplier after a lane's last twiddle stage
LANE_END = {"u_band_ifft.u_lane": "u_band_ifft.u_power_i", "u_spectrum.u_lane_even": "u_spectrum.u_combine.u_rr",
            "u_spectrum.u_lane_odd": "u_spectrum.u_split.u_rr"}


def ram_anchors(names, mult_sites):
    """Block RAM name -> (row, column of the multiplier block it feeds)."""
    twiddles = {}
    for name, site in mult_sites.items():
        stage = TWIDDLE.match(name)
        if stage:
            key = (int(stage.group(1)), stage.group(2))
            twiddles.setdefault(key, []).append((int(stage.group(3)), int(MULT_X.match(site).group(1))))

    def site_x(name):
        if name not in mult_sites:
            raise SiteError("no multiplier " + name)
        return int(MULT_X.match(mult_sites[name]).group(1))

    anchors = {}
    for name in names:
        match = RAM.match(name)
        if not match:
            continue
        side = int(match.group(1))
        if match.group(3):
            window = "u_core.g_input[{}].u_band_select.u_mul_rr.u_mult".format(side)
            if window not in mult_sites:
                raise SiteError("no window multiplier to place the buffer of " + name)
            anchors[name] = (RAM_ROWS["inverse"], site_x(window))
            continue
        if match.group(4):
            lane, row, stage = "u_spectrum.u_lane_" + match.group(4), RAM_ROWS[match.group(4)], int(match.group(5))
        else:
            lane, row, stage = "u_band_ifft.u_lane", RAM_ROWS["inverse"], int(match.group(2))
        # a butterfly feeds the twiddle of its own stage or of the next one that has one
        later = [x for twiddle, x in sorted(twiddles.get((side, lane), [])) if twiddle >= stage]
        if later:
            anchors[name] = (row, later[0])
        else:
            anchors[name] = (row, site_x("u_core.g_input[{}].{}.u_mult".format(side, LANE_END[lane])))
    return anchors


def assign_rams(anchors, free_sites):
    """Each RAM, in order of its anchor, takes the free site of its row nearest in column."""
    free = sorted(free_sites, key=lambda site: (int(MULT_X.match(site).group(1)), site))
    row_of = lambda site: int(re.match(r"^X\d+/Y(\d+)/", site).group(1))
    sites = {}
    for name in sorted(anchors, key=lambda name: (anchors[name][0], anchors[name][1], name)):
        row, column = anchors[name]
        candidates = [site for site in free if row_of(site) == row]
        if not candidates:
            raise SiteError("no free block RAM site in row {} for {}".format(row, name))
        best = min(candidates, key=lambda site: (abs(int(MULT_X.match(site).group(1)) - column), site))
        sites[name] = best
        free.remove(best)
    return sites


def walk(items):
    iterator = items if hasattr(items, "__next__") else items.__iter__()
    while True:
        try:
            yield next(iterator)
        except StopIteration:
            return


def bind(context):
    import nextpnrpy_ecp5 as nextpnr

    cells = {name: cell for name, cell in walk(context.cells)}
    sites = assign([name for name, cell in cells.items() if cell.type == "MULT18X18D"])
    for name, site in sites.items():
        if not context.checkBelAvail(site):
            raise SiteError("site {} of {} is taken".format(site, name))
        context.bindBel(site, cells[name], nextpnr.STRENGTH_LOCKED)

    # after the shell lock, so its block RAM sites are already taken
    anchors = ram_anchors([name for name, cell in cells.items() if cell.type == "DP16KD"], sites)
    free = []
    site = re.compile(r"^X\d+/Y({})/EBR\d$".format("|".join(str(row) for row in sorted(set(RAM_ROWS.values())))))
    for bel in walk(context.getBels()):
        name = str(bel)
        if site.match(name) and context.checkBelAvail(name):
            free.append(name)
    rams = assign_rams(anchors, free)
    for name, site in rams.items():
        context.bindBel(site, cells[name], nextpnr.STRENGTH_LOCKED)
    print("block_sites: {} multipliers and {} block RAMs bound".format(len(sites), len(rams)))


if __name__ == "__main__" and "ctx" not in globals():
    netlist = json.load(open(sys.argv[1]))
    module = netlist["modules"]["rtsa_top"]
    cells = module["cells"]
    try:
        sites = assign([name for name, cell in cells.items() if cell["type"] == "MULT18X18D"])
    except SiteError as error:
        print("block_sites:", error)
        sys.exit(1)
    for name, site in sorted(sites.items(), key=lambda item: item[1]):
        print(site, name)
elif "ctx" in globals():
    bind(ctx)  # noqa: F821
