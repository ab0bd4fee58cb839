#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import sys

IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA381"

# expected banks and standards by port name
INTERFACES = [
    (r"adc_a_(dco|data)_p", {6}, "LVDS"),
    (r"adc_b_(dco|data)_p", {3}, "LVDS"),
    (r"sdram_", {0, 1}, "LVCMOS33"),
    (r"osc_25m$", {0}, "LVCMOS33"),
    (r"(rgmii_|mdc$|mdio$)", {7}, "LVCMOS33"),
    (r"(trig_in|trig_out|phy_rst_n|adc_sclk|adc_sdio|adc_cs_n|rst_in_n|led)", {2}, "LVCMOS33"),
]

# ports that must sit on a clock input of their own bank
CLOCK_PINS = {
    "adc_a_dco_p": "PCLKT6_",
    "adc_b_dco_p": "PCLKT3_",
    "rgmii_rxc": "PCLKT7_",
}
PLL_INPUTS = {"osc_25m": "GPLL"}

CLOCK_NETS = ["clk_dp", "clk_trig", "clk_ctrl", "clk_tx", "clk_rx", "clk_mem", "clk_forward", "eclk", "wclk_a", "wclk_b"]

# clock plan frequencies in MHz, by the last part of the net or port name
CLOCK_MHZ = {
    "clk_dp": 125, "clk_trig": 62.5, "clk_ctrl": 62.5, "clk_tx": 125, "clk_rx": 125,
    "clk_mem": 133.33, "clk_forward": 133.33, "eclk": 250, "wclk_a": 125, "wclk_b": 125, "jtck": 25,
    "osc_25m": 25, "adc_a_dco_p": 250, "adc_b_dco_p": 250, "rgmii_rxc": 125,
}


def parse_lpf(path):
    sites, buffers, frequencies = {}, {}, []
    problems = []
    text = re.sub(r"#[^\n]*", "", path.read_text())
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        locate = re.fullmatch(r'LOCATE COMP "([^"]+)" SITE "([^"]+)"', statement)
        iobuf = re.fullmatch(r'IOBUF PORT "([^"]+)"((?: \w+=\S+)+)', statement)
        frequency = re.fullmatch(r'FREQUENCY (NET|PORT) "([^"]+)" ([0-9.]+) MHz', statement)
        if locate:
            port, site = locate.groups()
            if port in sites:
                problems.append(f"{port}: located twice")
            sites[port] = site
        elif iobuf:
            port = iobuf.group(1)
            buffers[port] = dict(item.split("=", 1) for item in iobuf.group(2).split())
        elif frequency:
            frequencies.append((frequency.group(1), frequency.group(2), float(frequency.group(3))))
        else:
            problems.append(f"unrecognised statement: {statement}")
    return sites, buffers, frequencies, problems


def ports_from_json(path, top):
    netlist = json.loads(path.read_text())
    module = netlist["modules"].get(top)
    if module is None:
        sys.exit(f"check_pins: {path} has no module {top}")
    ports = {}
    for name, port in module["ports"].items():
        width = len(port["bits"])
        offset = port.get("offset", 0)
        bits = [name] if width == 1 else [f"{name}[{offset + i}]" for i in range(width)]
        for bit in bits:
            ports[bit] = port["direction"]
    return ports


def ports_from_sv(path):
    text = re.sub(r"//[^\n]*", "", path.read_text())
    header = re.search(r"module\s+\w+.*?\)\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit(f"check_pins: no ANSI port list in {path}")
    ports = {}
    for declaration in header.group(1).split(","):
        match = re.search(r"(input|output|inout)\s+(?:wire|logic|tri)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*$", declaration.strip())
        if match is None:
            sys.exit(f"check_pins: cannot read port declaration '{declaration.strip()}'")
        direction, high, low, name = match.groups()
        if high is None:
            ports[name] = direction
        else:
            for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{index}]"] = direction
    return ports


def load_iodb(path):
    database = json.loads(pathlib.Path(path).read_text())
    metadata = {(pio["row"], pio["col"], pio["pio"]): pio for pio in database["pio_metadata"]}
    pins = {}
    for pin, location in database["packages"][PACKAGE].items():
        key = (location["row"], location["col"], location["pio"])
        pins[pin] = metadata.get(key, {"bank": None}) | {"key": key}
    return pins


def complement(key):
    row, col, pio = key
    return (row, col, {"A": "B", "C": "D"}.get(pio, None))


def main():
    parser = argparse.ArgumentParser(description="check the pin constraints against the device and the top-level ports")
    parser.add_argument("lpf", type=pathlib.Path)
    parser.add_argument("ports", type=pathlib.Path, help="yosys JSON netlist or the top-level SystemVerilog file")
    parser.add_argument("--top", default="rtsa_top")
    parser.add_argument("--iodb", default=IODB)
    args = parser.parse_args()

    for path in (args.lpf, args.ports, pathlib.Path(args.iodb)):
        if not path.is_file():
            sys.exit(f"check_pins: missing {path}")

    sites, buffers, frequencies, problems = parse_lpf(args.lpf)
    ports = ports_from_json(args.ports, args.top) if args.ports.suffix == ".json" else ports_from_sv(args.ports)
    if not ports:
        sys.exit("check_pins: no top-level ports found")
    pins = load_iodb(args.iodb)

    used = {}
    for port in sorted(ports):
        base = port.split("[")[0]
        site = sites.get(port)
        buffer = buffers.get(port, {})
        if site is None:
            problems.append(f"{port}: no site")
            continue
        if "IO_TYPE" not in buffer:
            problems.append(f"{port}: no IO_TYPE")
        if site not in pins:
            problems.append(f"{port}: site {site} is not a {PACKAGE} pin")
            continue
        pin = pins[site]
        if site in used:
            problems.append(f"{port}: site {site} already holds {used[site]}")
        used[site] = port

        rule = next((r for r in INTERFACES if re.match(r[0], base)), None)
        if rule is None:
            problems.append(f"{port}: no bank rule for this port")
        else:
            banks, standard = rule[1], rule[2]
            if pin["bank"] not in banks:
                problems.append(f"{port}: site {site} is in bank {pin['bank']}, expected {sorted(banks)}")
            if buffer.get("IO_TYPE", standard) != standard:
                problems.append(f"{port}: IO_TYPE {buffer['IO_TYPE']}, expected {standard}")

        if buffer.get("IO_TYPE") == "LVDS":
            if pin["key"][2] not in ("A", "C"):
                problems.append(f"{port}: site {site} is the complement of a pair, not its true pin")
            if buffer.get("DIFFRESISTOR") != "100":
                problems.append(f"{port}: LVDS input without DIFFRESISTOR=100")
            pair = complement(pin["key"])
            for other, other_pin in pins.items():
                if other_pin["key"] == pair:
                    used.setdefault(other, f"{port} (complement)")
                    if other in sites.values():
                        problems.append(f"{port}: complement pin {other} is also located")

        if base in CLOCK_PINS and not pin.get("function", "").startswith(CLOCK_PINS[base]):
            problems.append(f"{port}: site {site} ({pin.get('function', 'no clock function')}) is not a {CLOCK_PINS[base]}* clock input")
        if base in PLL_INPUTS and not re.search(r"GPLL\d+T_IN", pin.get("function", "")):
            problems.append(f"{port}: site {site} is not the true input of a PLL")

    for port in sorted(set(sites) - set(ports)):
        problems.append(f"{port}: located in the LPF but not a top-level port")

    # one standard voltage per bank
    voltage = {}
    for port, site in sites.items():
        if site in pins and port in buffers and "IO_TYPE" in buffers[port]:
            level = "2.5" if buffers[port]["IO_TYPE"] in ("LVDS", "LVCMOS25") else "3.3"
            bank = pins[site]["bank"]
            if voltage.setdefault(bank, level) != level:
                problems.append(f"{port}: bank {bank} mixes {voltage[bank]} V and {level} V standards")

    constrained = " ".join(name for _, name, _ in frequencies)
    for clock in CLOCK_NETS:
        if not re.search(rf"\b{clock}\b", constrained.replace(".", " ")):
            problems.append(f"no FREQUENCY constraint on a {clock} net")

    for _, name, mhz in frequencies:
        expected = CLOCK_MHZ.get(name.split(".")[-1])
        if expected is None:
            problems.append(f"FREQUENCY on {name}, which is not in the clock plan")
        elif abs(float(mhz) - expected) > 0.01:
            problems.append(f"FREQUENCY on {name} is {mhz} MHz, the clock plan gives {expected}")

    for problem in problems:
        print(f"check_pins: {problem}")
    print(f"check_pins: {len(ports)} ports, {len(sites)} sites, {len(frequencies)} clock constraints, {len(problems)} problems")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
