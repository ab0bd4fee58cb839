CORE_STATUS = 0x01_0000
APPLY = 0x01_0004
TRIG_WIDTH = 0x01_0008
TRIG_COUNT = 0x01_000C
TRIG_TS_LO = 0x01_0010
TRIG_TS_HI = 0x01_0014
TRIG_BAND = 0x01_0018
APPLY_FRAME = 0x01_001C
FRAMER_STATUS = 0x01_0020
REC_LENGTH = 0x01_0024
TRIG_SOURCE = 0x01_0028
REC_RELEASE = 0x01_0040
REC_STATUS = 0x01_0044

NAMES = {
    "CORE_STATUS": CORE_STATUS, "APPLY": APPLY, "TRIG_WIDTH": TRIG_WIDTH, "TRIG_COUNT": TRIG_COUNT,
    "TRIG_TS_LO": TRIG_TS_LO, "TRIG_TS_HI": TRIG_TS_HI, "TRIG_BAND": TRIG_BAND,
    "APPLY_FRAME": APPLY_FRAME, "FRAMER_STATUS": FRAMER_STATUS, "REC_LENGTH": REC_LENGTH,
    "TRIG_SOURCE": TRIG_SOURCE,
    "REC_RELEASE": REC_RELEASE, "REC_STATUS": REC_STATUS,
}

# band table
BAND_BASE = 0x01_1000
BAND_STRIDE = 0x20
BAND_FIELDS = {"start_bin": 0x00, "enable": 0x04, "thr_on": 0x08, "thr_off": 0x0C, "duration": 0x10}

# window coefficients
WINDOW_BASE = 0x02_0000
WINDOW_STRIDE = 0x1_0000

VARIANTS = {
    "wide": {"bands": 4, "bands_per_input": 2, "bins": 1024},
    "narrow": {"bands": 16, "bands_per_input": 8, "bins": 256},
}


def band_address(band, field):
    return BAND_BASE + BAND_STRIDE * band + BAND_FIELDS[field]


def window_address(variant, band, bin_index):
    sizes = VARIANTS[variant]
    input_index, local = divmod(band, sizes["bands_per_input"])
    return WINDOW_BASE + WINDOW_STRIDE * input_index + 8 * (local * sizes["bins"] + bin_index)


def parse_address(text):
    name = text.upper()
    if name in NAMES:
        return NAMES[name]
    try:
        address = int(text, 0)
    except ValueError:
        raise ValueError("unknown register {!r}".format(text)) from None
    if not 0 <= address <= 0xFF_FFFF:
        raise ValueError("address {} is outside the 24-bit register space".format(text))
    return address


def core_status(value):
    return {"apply_busy": value & 1, "applied_epoch": value >> 8 & 0xFF, "trigger_epoch_a": value >> 16 & 0xFF}


# TRIG_SOURCE bits 1:0, one enable per source
SOURCES = {"none": 0, "band": 1, "external": 2, "either": 3}


def trigger_source(variant, source, band=0):
    """TRIG_SOURCE value for a source name and the band (wide) or a band of the group (narrow)
    whose record an external trigger starts."""
    if source not in SOURCES:
        raise ValueError("source must be one of {}, not {!r}".format(", ".join(SOURCES), source))
    bands = VARIANTS[variant]["bands"]
    if not 0 <= band < bands:
        raise ValueError("external trigger band must be 0 to {}".format(bands - 1))
    return band << 4 | SOURCES[source]


def source_setting(variant, value):
    names = {code: name for name, code in SOURCES.items()}
    band = value >> 4 & 0xF
    if variant == "narrow":
        band &= 0xC
    else:
        band &= 0x3
    return {"source": names[value & 3], "band": band}


def record_status(value):
    return {"frozen": value & 0xFFFF, "record_open": value >> 16 & 1, "event_overflow": value >> 17 & 1,
            "records_dropped": value >> 24 & 0xFF}
