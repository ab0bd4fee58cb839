import numpy as np

HEADER_WORDS = 8


def bands_of(mask):
    return [band for band in range(16) if mask >> band & 1]


def parse_header(words):
    if len(words) < HEADER_WORDS:
        raise ValueError("a record starts with {} header words, {} given".format(HEADER_WORDS, len(words)))
    words = [int(word) for word in words[:HEADER_WORDS]]
    header = {
        "version": words[0] >> 24,
        "error": words[0] >> 1 & 1,
        "truncated": words[0] & 1,
        "record": words[1],
        "timestamp": words[2] << 32 | words[3],
        "band_mask": words[4] >> 16,
        "pretrigger": words[5],
        "length": words[6],
        "epoch": words[7] >> 16,
    }
    if header["version"] != 1:
        raise ValueError("record header version {}".format(header["version"]))
    if header["band_mask"] == 0:
        raise ValueError("record {} has an empty band mask".format(header["record"]))
    return header


def total_words(header):
    return HEADER_WORDS + header["pretrigger"] * len(bands_of(header["band_mask"])) + header["length"]


def decode(words):
    words = np.asarray(words, dtype=np.uint32)
    header = parse_header(words)
    if len(words) != total_words(header):
        raise ValueError("record {} has {} words, its header gives {}".format(
            header["record"], len(words), total_words(header)))

    # samples are interleaved by band, lowest band first
    bands = bands_of(header["band_mask"])
    samples = words[HEADER_WORDS:]
    times = len(samples) // len(bands)
    grid = samples[:times * len(bands)].reshape(times, len(bands)).T
    i = (grid >> 16).astype(np.uint16).view(np.int16)
    q = (grid & 0xFFFF).astype(np.uint16).view(np.int16)

    return dict(header, words=words, bands=np.array(bands, dtype=np.int64), i=i, q=q,
                trigger_index=header["pretrigger"] - 1)


def save(path, words):
    content = decode(words)
    np.savez(path, **{name: np.asarray(value) for name, value in content.items()})
    return content
