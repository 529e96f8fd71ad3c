import math
import os
import random
import sys
import tempfile

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(REPOSITORY, "model"))

import tyr_model as model
import write_cases


def plain_config(lanes=model.LANES):
    config = model.Config(lanes=lanes)
    for partition in range(model.PARTITIONS):
        for subchannel in range(model.SUBCHANNELS):
            for stream in range(model.STREAMS):
                config.coefficients[partition][subchannel][stream] = [(256, 0), (256, 0)]
    return config


def random_config(seed, bandwidths, lanes=model.LANES):
    return write_cases.random_config(random.Random(seed), bandwidths, lanes)


# aes

def test_aes256_fips197_example():
    key = bytes.fromhex("000102030405060708090a0b0c0d0e0f101112131415161718191a1b1c1d1e1f")
    plaintext = bytes.fromhex("00112233445566778899aabbccddeeff")
    expected = bytes.fromhex("8ea2b7ca516745bfeafc49904b496089")
    assert model.encrypt_block(model.expand_key(key), plaintext) == expected


def test_aes256_key_schedule_words():
    key = bytes.fromhex("603deb1015ca71be2b73aef0857d77811f352c073b6108d72d9810a30914dff4")
    round_keys = model.expand_key(key)
    assert bytes(round_keys[2][0:4]).hex() == "9ba35411"
    assert bytes(round_keys[14][12:16]).hex() == "706c631e"


def test_keystream_order_and_counter_wrap():
    config = plain_config()
    config.key = int("00112233" * 8, 16)
    config.nonce = 0xA5A5A5A5_01234567_89ABCDEF
    desc = model.Descriptor(bw=0, nss=1, nltf=1, secure=True, ctr=0xFFFFFFFF)

    round_keys = model.expand_key(model.key_bytes(config.key))
    bits = ""
    for counter in (0xFFFFFFFF, 0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 20, 21, 22, 23, 24):
        block = ((config.nonce << 32) | counter).to_bytes(16, "big")
        bits += format(int.from_bytes(model.encrypt_block(round_keys, block), "big"), "0128b")

    values = model.stream_values(config, desc)
    lanes = config.lanes
    groups = model.tone_groups(0, lanes)
    for symbol, stream, tone in ((0, 0, 0), (0, 1, 0), (0, 0, 5), (0, 1, 255), (1, 0, 0), (1, 1, 200)):
        group, lane = divmod(tone, lanes)
        index = ((symbol * groups + group) * desc.streams + stream) * lanes + lane
        key_value = int(bits[3 * index:3 * index + 3], 2)
        code_phase = 512 if model.P8[stream][symbol] < 0 else 0
        assert values[symbol][stream][tone] == model.PHASORS[(128 * key_value + code_phase) % 1024]


# tone values

def test_round_half_away_from_zero():
    assert model.round_half_away(2.5) == 3
    assert model.round_half_away(-2.5) == -3
    assert model.round_half_away(0.49) == 0
    assert model.round_half_away(-0.51) == -1


def test_phasor_table():
    assert model.PHASORS[0] == (1023, 0)
    assert model.PHASORS[128] == (723, 723)
    assert model.PHASORS[256] == (0, 1023)
    assert model.PHASORS[512] == (-1023, 0)
    assert model.PHASORS[896] == (723, -723)

    # floating point is exact enough only while no product lies near a tie
    for phi in range(1024):
        for value in (1023 * math.cos(2 * math.pi * phi / 1024), 1023 * math.sin(2 * math.pi * phi / 1024)):
            assert abs(abs(value - math.floor(value)) - 0.5) > 1e-6


def test_p8_rows_orthogonal():
    for a in range(8):
        for b in range(8):
            dot = sum(model.P8[a][n] * model.P8[b][n] for n in range(8))
            assert dot == (8 if a == b else 0)


def test_plain_20mhz_unit_coefficients():
    config = plain_config()
    for tone in range(256):
        code = model.CODE_PLUS
        if tone < 6 or tone > 250:
            code = model.CODE_GUARD
        elif tone == 128:
            code = model.CODE_NULL
        elif tone == 10:
            code = model.CODE_MINUS
        model.set_table_code(config.ltf, 0, tone, code)
    config.coefficients[0][0][0][1] = (0, 256)

    errors, reads, broadcast = model.run(config, [model.Descriptor(bw=0)])
    assert errors == 0
    assert [len(words) for words in reads] == [64] * 8

    chain0 = reads[0]
    assert chain0[0] == 0
    assert chain0[1] == 0x000003FF_000003FF_00000000_00000000
    assert chain0[2] == 0x000003FF_0000FC01_000003FF_000003FF
    assert chain0[3] == 0x000003FF_000003FF_000003FF_000003FF
    assert chain0[32] == 0x000003FF_000003FF_000003FF_00000000
    assert chain0[63] == 0
    assert all(reads[chain] == chain0 for chain in range(2, 8))

    # coefficient j turns the tone by a quarter
    assert reads[1][3] == 0x03FF0000_03FF0000_03FF0000_03FF0000
    assert reads[1][2] == 0x03FF0000_FC010000_03FF0000_03FF0000


def test_cyclic_shift_phase():
    config = plain_config()
    config.csd_steps = [256, 0, 0, 3, 0, 0, 0, 0]
    desc = model.Descriptor(bw=0, nss=3)
    values = model.stream_values(config, desc)
    assert values[0][0][128] == (1023, 0)
    assert values[0][0][129] == (0, 1023)
    assert values[0][0][127] == (0, -1023)
    assert values[0][0][130] == (-1023, 0)

    # stream 3 has P8 sign -1 in symbol 0
    expected = model.PHASORS[(512 + (7 - 128) * 3) % 1024]
    assert values[0][3][7] == expected


def test_smoothing_holds_phase_over_group():
    config = plain_config()
    config.csd_steps = [5] + [0] * 7
    for tone in range(0, 256, 16):
        model.set_table_code(config.mask, 0, tone + 3, model.MASK_SMOOTH)
    smooth = model.stream_values(config, model.Descriptor(bw=0, smooth=True))[0][0]
    plain = model.stream_values(config, model.Descriptor(bw=0))[0][0]

    assert smooth[0:3] == [model.PHASORS[(-128 * 5) % 1024]] * 3
    assert smooth[3:19] == [plain[3]] * 16
    assert smooth[19] == plain[19]
    assert plain[4] != plain[3]


def test_puncturing_zeroes_subchannel():
    config = random_config(7, [1])
    for tone in range(512):
        code = model.table_code(config.mask, 1, tone)
        model.set_table_code(config.mask, 1, tone, code | model.MASK_PUNCTURE)
        model.set_table_code(config.ltf, 1, tone, tone & 1)

    _, reads, _ = model.run(config, [model.Descriptor(bw=1, nss=2, nltf=2, punct=0x0002)])
    for chain in range(8):
        assert all(word == 0 for word in reads[chain][64:128])
        assert sum(word != 0 for word in reads[chain][0:64]) > 60

    # bits above the band are ignored
    _, high, _ = model.run(config, [model.Descriptor(bw=1, nss=2, nltf=2, punct=0xFFFC)])
    _, none, _ = model.run(config, [model.Descriptor(bw=1, nss=2, nltf=2, punct=0)])
    assert high == none

    # only tones with the mask bit are zeroed
    model.set_table_code(config.mask, 1, 300, 0)
    _, reads, _ = model.run(config, [model.Descriptor(bw=1, nss=2, nltf=2, punct=0x0002)])
    assert reads[0][75] != 0
    assert reads[0][74] == 0


def test_read_length():
    config = plain_config()
    for bw in range(5):
        desc = model.Descriptor(bw=bw, nltf=1 if bw < 2 else 0)
        _, reads, broadcast = model.run(config, [desc])
        assert [len(words) for words in reads] == [desc.symbols * (64 << bw)] * 8
        assert len(broadcast) == 1 + desc.symbols * model.tone_groups(bw) * desc.streams


def test_spatial_mapping_range():
    worst = 8 * 1023 * 512 * 2
    assert worst < 1 << 23
    assert model.map_tone(-1, 0) == (0, 0)
    assert model.map_tone(-129, 129) == (-1, 1)
    assert model.map_tone(-128, 127) == (0, 0)
    assert model.map_tone(1 << 24, -(1 << 24)) == (32767, -32768)


# broadcast

def test_broadcast_fields():
    config = random_config(3, [0], lanes=6)
    desc = model.Descriptor(bw=0, nss=2, nltf=1, secure=True, ctr=77)
    words = model.broadcast_words(config, desc)
    assert model.broadcast_fields(6)["width"] == 140
    assert words[0] == 1 << 132 | 1 << 133 | 0 | 2 << 3 | 1 << 6

    groups = model.tone_groups(0)
    data = words[1:]
    assert len(data) == 2 * groups * 3
    flags = [(word >> 134 & 1, word >> 135 & 1, word >> 136 & 7, word >> 139 & 1) for word in data]
    assert flags[0] == (1, 0, 0, 0)
    assert flags[2] == (0, 0, 2, 1)
    assert flags[3 * groups - 1] == (0, 1, 2, 1)
    assert flags[3 * groups] == (1, 0, 0, 0)
    assert sum(flag[0] for flag in flags) == 2
    assert sum(flag[1] for flag in flags) == 2

    # tones 256 and 257 lie past the band in the last group
    assert (data[3 * groups - 1] >> 88) & ((1 << 44) - 1) == 0


def test_grid_from_broadcast_matches():
    for lanes in (3, 4, 5, 6):
        config = random_config(11 + lanes, [0, 1], lanes=lanes)
        ndps = [model.Descriptor(bw=1, nss=3, nltf=3, secure=True, smooth=True, punct=1, ctr=5),
                model.Descriptor(bw=0, nss=1, nltf=1, secure=True, ctr=0xFFFFFFFE)]
        _, reads, broadcast = model.run(config, ndps)
        replayed = model.grid_from_broadcast(config, broadcast)
        for chain in range(8):
            assert sum(replayed[chain], []) == reads[chain]


def test_keystream_depends_on_lanes():
    desc = model.Descriptor(bw=0, nss=1, secure=True, ctr=9)
    six = model.stream_values(plain_config(lanes=6), desc)
    four = model.stream_values(plain_config(lanes=4), desc)
    assert six[0][0][0:4] == four[0][0][0:4]
    assert six[0][0][4:8] != four[0][0][4:8]


# configuration and descriptors

def test_apb_round_trip():
    config = random_config(21, [0, 1, 2, 3, 4])
    writes = model.apb_writes(config)
    assert len(writes) == 12 + 8 + 2 * 2 * 248 + 1024
    assert model.config_from_apb(writes) == config
    assert all(address % 4 == 0 and address < 0x3000 for address, _ in writes)
    assert model.coefficient_address(3, 15, 7, 1) == 0x2FFC
    assert model.table_index(4, 4095) == model.TABLE_ENTRIES - 1
    assert model.table_words_of([4])[-1] == (model.TABLE_ENTRIES - 1) >> 5


def test_descriptor_errors():
    config = plain_config()
    config.key_loaded = False
    errors, reads, broadcast = model.run(config, [model.Descriptor(bw=5), model.Descriptor(bw=0, secure=True)])
    assert errors == model.ERROR_BANDWIDTH | model.ERROR_NO_KEY
    assert reads == [[]] * 8 and broadcast == []

    desc = model.Descriptor(bw=3, nss=5, nltf=6, secure=True, smooth=True, punct=0xBEEF, ctr=0x12345678)
    assert model.Descriptor.from_word(desc.word) == desc
    assert desc.word == 0x12345678_BEEF0000 | 3 | 5 << 3 | 6 << 6 | 1 << 9 | 1 << 10


def test_fault_combinations():
    config = plain_config()
    config.key_loaded = False
    for combination in range(8):
        bad_bw = combination & 1
        no_key = combination & 2
        few_ltf = combination & 4
        desc = model.Descriptor(bw=6 if bad_bw else 0, nss=2 if few_ltf else 1, nltf=1, secure=bool(no_key))
        if bad_bw:
            expected = model.ERROR_BANDWIDTH
        elif no_key:
            expected = model.ERROR_NO_KEY
        else:
            expected = model.ERROR_FEW_LTF if few_ltf else 0
        assert model.check_descriptor(config, desc) == expected, combination

        errors, reads, broadcast = model.run(config, [desc])
        assert errors == expected
        if expected:
            assert reads == [[]] * 8 and broadcast == []
        else:
            assert [len(words) for words in reads] == [2 * 64] * 8

    # with the key loaded, a secure descriptor with too few symbols sets bit 2
    config.key_loaded = True
    desc = model.Descriptor(bw=0, nss=3, nltf=2, secure=True)
    assert model.check_descriptor(config, desc) == model.ERROR_FEW_LTF


def test_ltf_count_edges():
    config = plain_config()
    for nss in range(8):
        assert model.check_descriptor(config, model.Descriptor(bw=0, nss=nss, nltf=nss)) == 0
        assert model.check_descriptor(config, model.Descriptor(bw=0, nss=nss, nltf=7)) == 0
        if nss > 0:
            assert model.check_descriptor(config, model.Descriptor(bw=0, nss=nss, nltf=nss - 1)) == model.ERROR_FEW_LTF
            assert model.check_descriptor(config, model.Descriptor(bw=0, nss=nss, nltf=0)) == model.ERROR_FEW_LTF

    # a discarded descriptor between two NDPs leaves their words as they were
    first = model.Descriptor(bw=0, nss=1, nltf=1, ctr=3)
    second = model.Descriptor(bw=1, nss=0, nltf=0, ctr=4)
    discarded = model.Descriptor(bw=0, nss=7, nltf=6)
    alone = model.run(config, [first, second])
    errors, reads, broadcast = model.run(config, [first, discarded, second])
    assert errors == model.ERROR_FEW_LTF
    assert (reads, broadcast) == alone[1:]


def test_error_write():
    all_bits = model.ERROR_BANDWIDTH | model.ERROR_NO_KEY | model.ERROR_FEW_LTF
    assert model.write_error(all_bits, model.ERROR_FEW_LTF) == model.ERROR_BANDWIDTH | model.ERROR_NO_KEY
    assert model.write_error(model.ERROR_FEW_LTF, 0) == model.ERROR_FEW_LTF
    assert model.write_error(all_bits, 0xFFFFFFFF) == 0

    # a fault recorded at the edge of the write is kept
    assert model.write_error(model.ERROR_FEW_LTF, model.ERROR_FEW_LTF, model.ERROR_FEW_LTF) == model.ERROR_FEW_LTF
    assert model.write_error(model.ERROR_NO_KEY, all_bits, model.ERROR_FEW_LTF) == model.ERROR_FEW_LTF


def test_id_value():
    assert model.id_value(6) == 0x54590603
    assert model.id_value(3) == 0x54590303
    assert model.id_value(4, revision=1) == 0x54590401


def test_cases_current():
    with tempfile.TemporaryDirectory() as directory:
        for name, title, config, ndps in write_cases.cases(model.LANES):
            write_cases.write_case(directory, name, title, config, ndps)
        written = sorted(os.listdir(directory))
        cases = os.path.join(REPOSITORY, "tests", "cases")
        assert written == sorted(name for name in os.listdir(cases) if name.endswith(".hex"))
        for name in written:
            with open(os.path.join(directory, name)) as new, open(os.path.join(cases, name)) as old:
                assert new.read() == old.read(), name


if __name__ == "__main__":
    passed = 0
    failed = 0
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            try:
                function()
                passed += 1
            except Exception as error:
                failed += 1
                print("FAIL %s: %r" % (name, error))
    print("%d passed, %d failed" % (passed, failed))
    sys.exit(1 if failed else 0)
