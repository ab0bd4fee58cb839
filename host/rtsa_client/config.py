import json

from . import registers

CONFIG_KEYS = {"variant", "bands", "windows"}
BAND_KEYS = {"band", "enable", "start_bin", "thr_on", "thr_off", "duration"}
WINDOW_KEYS = {"band", "re", "im"}
FIELD_LIMITS = {"start_bin": 1 << 13, "thr_on": 1 << 32, "thr_off": 1 << 32, "duration": 1 << 16}
DISABLED = {"enable": 0, "start_bin": 0, "thr_on": 0xFFFF_FFFF, "thr_off": 0xFFFF_FFFF, "duration": 1}
COEFFICIENT_RANGE = (-(1 << 17), (1 << 17) - 1)


def _check_keys(given, allowed, where, required=()):
    if not isinstance(given, dict):
        raise ValueError("{}: an object is expected".format(where))
    unknown = sorted(set(given) - allowed)
    if unknown:
        raise ValueError("{}: unknown key {}".format(where, ", ".join(repr(key) for key in unknown)))
    missing = [key for key in required if key not in given]
    if missing:
        raise ValueError("{}: missing key {}".format(where, ", ".join(repr(key) for key in missing)))


def _band_number(spec, sizes, where, seen):
    band = spec["band"]
    if not isinstance(band, int) or not 0 <= band < sizes["bands"]:
        raise ValueError("{}: band must be 0 to {}".format(where, sizes["bands"] - 1))
    if band in seen:
        raise ValueError("{}: band {} is given twice".format(where, band))
    seen.add(band)
    return band


def register_writes(config):
    """Band table and window writes of a configuration, in the order they are sent."""
    _check_keys(config, CONFIG_KEYS, "configuration", ("variant",))
    variant = config["variant"]
    if variant not in registers.VARIANTS:
        raise ValueError("configuration: variant must be wide or narrow, not {!r}".format(variant))
    sizes = registers.VARIANTS[variant]

    # band table, every band written, unlisted bands disabled
    table = [dict(DISABLED) for _ in range(sizes["bands"])]
    seen = set()
    for index, spec in enumerate(config.get("bands", [])):
        where = "bands[{}]".format(index)
        _check_keys(spec, BAND_KEYS, where, ("band", "start_bin"))
        band = _band_number(spec, sizes, where, seen)
        fields = {"enable": 1, "thr_on": 0xFFFF_FFFF, "thr_off": 0xFFFF_FFFF, "duration": 1}
        fields.update((key, int(value)) for key, value in spec.items() if key != "band")
        for name, limit in FIELD_LIMITS.items():
            if not 0 <= fields[name] < limit:
                raise ValueError("{}: {} {} is out of range".format(where, name, fields[name]))
        if fields["enable"] not in (0, 1):
            raise ValueError("{}: enable must be true or false".format(where))
        table[band] = fields

    writes = []
    for band, fields in enumerate(table):
        for name in registers.BAND_FIELDS:
            writes.append((registers.band_address(band, name), fields[name]))

    # window coefficients, only for the bands listed
    seen = set()
    for index, spec in enumerate(config.get("windows", [])):
        where = "windows[{}]".format(index)
        _check_keys(spec, WINDOW_KEYS, where, ("band", "re", "im"))
        band = _band_number(spec, sizes, where, seen)
        for part in ("re", "im"):
            values = spec[part]
            if not isinstance(values, list) or len(values) != sizes["bins"]:
                raise ValueError("{}: {} must hold {} coefficients".format(where, part, sizes["bins"]))
            if any(not isinstance(value, int) or not COEFFICIENT_RANGE[0] <= value <= COEFFICIENT_RANGE[1]
                   for value in values):
                raise ValueError("{}: {} holds a value outside the 18-bit range".format(where, part))
        for bin_index, (re, im) in enumerate(zip(spec["re"], spec["im"])):
            address = registers.window_address(variant, band, bin_index)
            writes.append((address, re & 0xFFFF_FFFF))
            writes.append((address + 4, im & 0xFFFF_FFFF))
    return writes


def load(path):
    with open(path) as handle:
        config = json.load(handle)
    try:
        return register_writes(config)
    except ValueError as error:
        raise ValueError("{}: {}".format(path, error)) from None
