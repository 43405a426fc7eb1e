import copy
import os
import random
import subprocess
import sys
import unittest
from unittest import mock

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
if ROOT not in sys.path:
    sys.path.insert(0, ROOT)

from model import montgomery, ulladulla_model as um  # noqa: E402
from model.ulladulla_model import (  # noqa: E402
    OP_CONFIG, OP_MAC, OP_MAC_FOLD, OP_MAC_LOW, STATUS_CONFIG, STATUS_DONE, STATUS_RANGE,
    Result, UlladullaModel, config_check_enable, config_fold_clear, config_inject,
    config_partition, decode, encode, encode_config, encode_mac)

ONES_64 = (1 << 64) - 1
ONES_256 = (1 << 256) - 1


def mac(opcode=OP_MAC, carry=0, chain_start=True, sa=0, wa=0, sc=0, lc=0, sd=0, wd=0):
    return encode_mac(opcode, carry, chain_start, sa, wa, sc, lc, sd, wd)


def window_value(limbs):
    return sum(limb << (64 * index) for index, limb in enumerate(limbs))


def snapshot(model):
    return (copy.deepcopy(model.banks),
            [(register.value, register.residue_7, register.residue_15)
             for register in model.carry_registers],
            copy.deepcopy(model.fold_bits),
            [(partition.base, partition.count) for partition in model.partitions],
            model.check_enable, model.inject)


class ModelTestCase(unittest.TestCase):
    model_class = UlladullaModel

    def setUp(self):
        self.model = self.model_class()

    def set_window(self, physical_slot, window, value):
        self.model.write_limbs(64 * physical_slot + 4 * window, 4, value)

    def window(self, physical_slot, window):
        return self.model.read_limbs(64 * physical_slot + 4 * window, 4)

    def load_carry(self, register, value):
        # All-ones A times value plus value as C is exactly value * 2^256.
        context = register >> 1
        base = self.model.partitions[context].base
        self.model.write_slot(base + 15, 0)
        self.set_window(base + 15, 0, ONES_256)
        self.set_window(base + 15, 1, value)
        result = self.model.execute(
            mac(carry=register, sa=15, wa=0, sc=15, lc=4, sd=15, wd=2), value)
        self.assertEqual(result, Result(value, STATUS_DONE, 0))
        self.assertEqual(self.window(base + 15, 2), 0)
        self.model.write_slot(base + 15, 0)

    def assert_faults(self, command, multiplier=0x1234):
        before = snapshot(self.model)
        result = self.model.execute(command, multiplier)
        self.assertEqual(result, Result(0, STATUS_RANGE, 0))
        self.assertEqual(snapshot(self.model), before)

    def assert_done(self, command, multiplier=0x1234):
        result = self.model.execute(command, multiplier)
        self.assertEqual(result.status, STATUS_DONE)
        return result


# ARITHMETIC

class ArithmeticTests(ModelTestCase):

    def test_random_operands(self):
        generator = random.Random(20)
        memory = [generator.getrandbits(64) for _ in range(64 * 64)]
        for index, limb in enumerate(memory):
            self.model.set_limb(index, limb)
        carries = [0] * 8
        folds = [0] * 4

        for _ in range(600):
            opcode = generator.choice((OP_MAC, OP_MAC_LOW, OP_MAC_FOLD))
            register = generator.randrange(8)
            context = register >> 1
            chain_start = generator.random() < 0.3
            sa, wa, wd = (generator.randrange(16) for _ in range(3))
            lc = generator.randrange(64)
            sc = generator.randrange(15 if lc > 60 else 16)
            sd = generator.randrange(15 if opcode == OP_MAC_FOLD and wd == 15 else 16)
            multiplier = generator.choice((generator.getrandbits(64), ONES_64, 0, 1, 3))

            base = 16 * context
            a_first = 64 * (base + sa) + 4 * wa
            c_first = 64 * (base + sc) + lc
            d_first = 64 * (base + sd) + 4 * wd
            a = window_value(memory[a_first:a_first + 4])
            c = window_value(memory[c_first:c_first + 4])
            k = 0 if chain_start else carries[register]
            total = a * multiplier + c + k
            low, high = total & ONES_256, total >> 256
            self.assertLess(total, 1 << 320)

            expected_carry = low & ONES_64 if opcode == OP_MAC_LOW else high
            for index in range(4):
                memory[d_first + index] = (low >> (64 * index)) & ONES_64
            if opcode == OP_MAC_FOLD:
                top = high + carries[register ^ 1] + folds[context]
                memory[d_first + 4] = top & ONES_64
                folds[context] = top >> 64
            carries[register] = high

            command = mac(opcode, register, chain_start, sa, wa, sc, lc, sd, wd)
            result = self.model.execute(command, multiplier)
            self.assertEqual(result, Result(expected_carry, STATUS_DONE, 0))

        self.assertEqual([self.model.limb(index) for index in range(64 * 64)], memory)
        self.assertEqual([register.value for register in self.model.carry_registers], carries)
        self.assertEqual([self.model.fold_bit(context) for context in range(4)], folds)

    def test_all_ones(self):
        self.set_window(0, 0, ONES_256)
        self.set_window(1, 0, ONES_256)
        first = self.model.execute(mac(sa=0, wa=0, sc=1, lc=0, sd=2, wd=0), ONES_64)
        self.assertEqual(first, Result(ONES_64, STATUS_DONE, 0))
        self.assertEqual(self.window(2, 0), ONES_256 - ONES_64)

        # with k = 2^64 - 1 the sum is 2^320 - 1
        second = self.model.execute(
            mac(chain_start=False, sa=0, wa=0, sc=1, lc=0, sd=2, wd=1), ONES_64)
        self.assertEqual(second, Result(ONES_64, STATUS_DONE, 0))
        self.assertEqual(self.window(2, 1), ONES_256)

    def test_booth_corner_cases(self):
        ones_in_every_limb = window_value([1, 1, 1, 1])
        self.set_window(0, 0, ones_in_every_limb)
        result = self.model.execute(mac(sa=0, wa=0, sc=1, lc=0, sd=2, wd=0), 3)
        self.assertEqual(result, Result(0, STATUS_DONE, 0))
        self.assertEqual(self.window(2, 0), window_value([3, 3, 3, 3]))

        self.set_window(1, 1, ONES_256)
        result = self.model.execute(mac(sa=0, wa=0, sc=1, lc=4, sd=2, wd=1), 3)
        self.assertEqual(result, Result(1, STATUS_DONE, 0))
        self.assertEqual(self.window(2, 1), window_value([2, 3, 3, 3]))

        self.set_window(0, 1, 1)
        result = self.model.execute(mac(sa=0, wa=1, sc=1, lc=8, sd=2, wd=2), ONES_64)
        self.assertEqual(result, Result(0, STATUS_DONE, 0))
        self.assertEqual(self.window(2, 2), ONES_64)

        result = self.model.execute(mac(OP_MAC_LOW, sa=0, wa=1, sc=1, lc=8, sd=2, wd=3), ONES_64)
        self.assertEqual(result, Result(ONES_64, STATUS_DONE, 0))

    def test_destination_overlapping_operands(self):
        self.set_window(0, 0, 5)
        self.set_window(0, 1, 7)
        result = self.model.execute(mac(sa=0, wa=0, sc=0, lc=0, sd=0, wd=0), 10)
        self.assertEqual(result, Result(0, STATUS_DONE, 0))
        self.assertEqual(self.window(0, 0), 55)

        self.model.write_slot(0, window_value(list(range(1, 65))))
        result = self.model.execute(mac(sa=0, wa=0, sc=0, lc=2, sd=0, wd=0), 1)
        self.assertEqual(result, Result(0, STATUS_DONE, 0))
        self.assertEqual(self.window(0, 0), window_value([4, 6, 8, 10]))


# MEMORY MAP

class MemoryMapTests(ModelTestCase):

    def test_striped_map(self):
        generator = random.Random(2)
        values = [generator.getrandbits(4096) for _ in range(64)]
        for slot, value in enumerate(values):
            self.model.write_slot(slot, value)
        for slot, value in enumerate(values):
            for limb in range(64):
                expected = (value >> (64 * limb)) & ONES_64
                self.assertEqual(self.model.bank_row(limb % 16, 4 * slot + limb // 16), expected)
                global_limb = 64 * slot + limb
                self.assertEqual(self.model.limb_location(global_limb),
                                 (global_limb % 16, global_limb // 16))
            self.assertEqual(self.model.read_slot(slot), value)

    def test_l2_address_map(self):
        generator = random.Random(3)
        for address in (0, 1, 2, 3, 4, 15, 16, 511, 1022, 1023):
            data = generator.getrandbits(256)
            self.assertEqual(self.model.l2_request(True, address, data), 0)
            for limb in range(4):
                bank = 4 * (address % 4) + limb
                self.assertEqual(self.model.bank_row(bank, address // 4),
                                 (data >> (64 * limb)) & ONES_64)
            self.assertEqual(self.model.l2_request(False, address), data)
            self.assertEqual(self.window(address // 16, address % 16), data)
        with self.assertRaises(ValueError):
            self.model.l2_read(1024)

    def test_destination_window_quad(self):
        for window in range(16):
            model = self.model_class()
            model.set_limb(0, 1)
            model.execute(mac(sa=0, wa=0, sc=1, lc=0, sd=3, wd=window), 0x55)
            written = [(bank, row) for bank in range(16) for row in range(256)
                       if model.bank_row(bank, row) and (bank, row) != (0, 0)]
            self.assertEqual(written, [(4 * (window % 4), 4 * 3 + window // 4)])

    def test_partition_base(self):
        self.assert_done(config_partition(1, 5, 4))
        self.model.write_slot(5, 11)
        self.model.write_slot(7, 1 << (64 * 4))
        result = self.assert_done(mac(carry=2, sa=0, wa=0, sc=2, lc=4, sd=3, wd=0), 2)
        self.assertEqual(result.carry, 0)
        self.assertEqual(self.model.read_slot(8), 23)


# RANGE FAULTS

class RangeFaultTests(ModelTestCase):

    def test_slot_at_or_above_count(self):
        self.assert_done(config_partition(0, 0, 8))
        self.assert_done(mac(sa=7, sc=7, lc=60, sd=7, wd=15))
        self.assert_faults(mac(sa=8))
        self.assert_faults(mac(sc=8))
        self.assert_faults(mac(sd=8))
        self.assert_faults(mac(OP_MAC_FOLD, sd=7, wd=15))
        self.assert_done(mac(OP_MAC_FOLD, sd=7, wd=14))
        self.assert_done(mac(OP_MAC_LOW, sd=7, wd=15))

    def test_addend_continuation_faults(self):
        # last slot of a partition, then physical slot 63 through context 3
        for context, slot in ((0, 15), (1, 15), (3, 15)):
            register = 2 * context
            for limb in (61, 62, 63):
                with self.subTest(context=context, limb=limb):
                    self.assert_faults(mac(carry=register, sc=slot, lc=limb))
            self.assert_done(mac(carry=register, sc=slot, lc=60))
        self.assert_done(config_partition(0, 0, 5))
        for limb in (61, 62, 63):
            self.assert_faults(mac(sc=4, lc=limb))
            self.assert_faults(mac(sc=5, lc=limb))
        self.assert_done(mac(sc=3, lc=61))

    def test_physical_slot_63(self):
        self.assert_done(config_partition(2, 60, 16))
        register = 4
        self.assert_done(mac(carry=register, sa=3, sc=3, lc=60, sd=3, wd=15))
        self.assert_faults(mac(carry=register, sa=4))
        self.assert_faults(mac(carry=register, sc=4))
        self.assert_faults(mac(carry=register, sd=4))
        for limb in (61, 62, 63):
            self.assert_faults(mac(carry=register, sc=3, lc=limb))
        self.assert_faults(mac(OP_MAC_FOLD, carry=register, sd=3, wd=15))
        self.assert_done(mac(OP_MAC_FOLD, carry=register, sd=3, wd=14))
        self.assert_faults(mac(OP_MAC_FOLD, carry=7, sd=15, wd=15))

    def test_empty_partition(self):
        self.assert_done(config_partition(1, 20, 0))
        for opcode in (OP_MAC, OP_MAC_LOW, OP_MAC_FOLD):
            self.assert_faults(mac(opcode, carry=3))
        self.assert_done(mac(carry=1))

    def test_fault_writes_nothing_with_injection(self):
        self.assert_done(config_inject(0b11111))
        self.assert_done(config_partition(0, 0, 1))
        self.assert_faults(mac(OP_MAC_FOLD, chain_start=False, sa=1))
        self.assert_faults(mac(OP_MAC_FOLD, chain_start=False, sd=0, wd=15))
        self.assert_done(config_inject(0))
        result = self.assert_done(mac(OP_MAC_FOLD, carry=1, chain_start=False))
        self.assertEqual(result.check_code, 0)


# CONFIGURATION

class ConfigurationTests(ModelTestCase):

    def test_reset_values(self):
        self.assertEqual([(p.base, p.count) for p in self.model.partitions],
                         [(0, 16), (16, 16), (32, 16), (48, 16)])
        self.assertEqual(self.model.check_enable, 0b1111)
        self.assertEqual(self.model.inject, 0)
        self.assertEqual(self.model.fold_bits, [[0, 0]] * 4)
        self.assertEqual([register.value for register in self.model.carry_registers], [0] * 8)

    def test_partition(self):
        for count in range(17):
            self.assertEqual(self.model.execute(config_partition(2, 40, count), 77),
                             Result(0, STATUS_DONE, 0))
            self.assertEqual((self.model.partitions[2].base, self.model.partitions[2].count),
                             (40, count))
        for count in (17, 24, 31):
            before = snapshot(self.model)
            self.assertEqual(self.model.execute(config_partition(2, 3, count)),
                             Result(0, STATUS_CONFIG, 0))
            self.assertEqual(snapshot(self.model), before)

    def test_undefined_items(self):
        self.assert_done(mac(OP_MAC_FOLD, carry=1, chain_start=False), 5)
        for item in range(4, 16):
            before = snapshot(self.model)
            command = encode_config(item, context=1, base=9, count=3, value=0b10101)
            self.assertEqual(self.model.execute(command, ONES_64), Result(0, STATUS_CONFIG, 0))
            self.assertEqual(snapshot(self.model), before)

    def test_enable_and_injection_values(self):
        self.assert_done(config_check_enable(0b10110))
        self.assertEqual(self.model.check_enable, 0b0110)
        self.assert_done(config_inject(0b10110))
        self.assertEqual(self.model.inject, 0b10110)

    def test_ignored_bits(self):
        ignored = (0b11 << 22) | (0b111 << 13) | (0b111 << 5)
        self.assert_done(config_partition(3, 50, 9) | ignored, ONES_64)
        self.assertEqual((self.model.partitions[3].base, self.model.partitions[3].count), (50, 9))
        self.assert_done(config_check_enable(0b0101) | ignored | (0b11 << 24))
        self.assertEqual(self.model.check_enable, 0b0101)

    def test_fold_clear(self):
        self.model.fold_bits = [[1, 1], [1, 0], [0, 1], [1, 1]]
        self.assert_done(config_fold_clear(1))
        self.assertEqual(self.model.fold_bits, [[1, 1], [0, 0], [0, 1], [1, 1]])
        self.assert_done(config_fold_clear(2))
        self.assertEqual(self.model.fold_bits, [[1, 1], [0, 0], [0, 0], [1, 1]])

    def test_encode_decode(self):
        generator = random.Random(4)
        for _ in range(200):
            command = generator.getrandbits(32)
            fields = decode(command)
            if command >> 30 == OP_CONFIG:
                kept = 0xFFFF_FFFF & ~((0b11 << 22) | (0b111 << 13) | (0b111 << 5))
                self.assertEqual(encode(fields), command & kept)
            else:
                self.assertEqual(encode(fields), command)
        fields = decode(mac(OP_MAC_FOLD, 5, False, 1, 2, 3, 61, 4, 15))
        self.assertEqual((fields.opcode, fields.carry, fields.chain_start, fields.context,
                          fields.other_carry, fields.multiplicand_slot,
                          fields.multiplicand_window, fields.addend_slot, fields.addend_limb,
                          fields.destination_slot, fields.destination_window),
                         (OP_MAC_FOLD, 5, False, 2, 4, 1, 2, 3, 61, 4, 15))
        self.assertEqual(config_partition(3, 63, 16), 0xC3_3F_10_00)
        self.assertEqual(config_fold_clear(2) >> 24, 0b11_0011_10)
        self.assertEqual(decode(config_inject(0b10011)).value, 0b10011)
        self.assertEqual(decode(config_check_enable(0b1010)).item, 1)
        with self.assertRaises(ValueError):
            encode_mac(OP_CONFIG, 0, True, 0, 0, 0, 0, 0, 0)
        with self.assertRaises(ValueError):
            mac(lc=64)

    def test_packet_between_dependent_macs(self):
        self.set_window(48, 0, ONES_256)
        self.assert_done(mac(carry=6, sa=0, sc=2, sd=1), ONES_64)
        self.assert_done(config_inject(0))
        self.assert_done(config_partition(3, 48, 16))
        result = self.assert_done(mac(carry=6, chain_start=False, sa=2, sc=2, sd=1, wd=1), 0)
        self.assertTrue(self.model.last_dependent)
        self.assertEqual(result.carry, 0)
        self.assertEqual(self.window(49, 1), ONES_64 - 1)


# CARRY CHAINING

class ChainingTests(ModelTestCase):

    def test_chain_through_carry_register(self):
        self.set_window(16, 0, ONES_256)
        highs = []
        for step in range(4):
            result = self.assert_done(
                mac(carry=2, chain_start=step == 0, sa=0, sc=1, sd=2, wd=step), ONES_64)
            highs.append(result.carry)
            self.assertEqual(self.model.last_dependent, step > 0)
        self.assertEqual(highs, [ONES_64 - 1] * 4)
        self.assertEqual(self.window(18, 0), ONES_256 - ONES_64 + 1)
        self.assertEqual(self.window(18, 1), ONES_256)

    def test_interleaved_registers(self):
        self.load_carry(0, 111)
        self.load_carry(1, 222)
        for register, expected, dependent in ((0, 111, False), (1, 222, False), (1, 0, True)):
            result = self.assert_done(
                mac(carry=register, chain_start=False, sa=1, sc=1, sd=2, wd=register), 0)
            self.assertEqual(self.model.last_dependent, dependent)
            self.assertEqual(result.carry, 0)
            self.assertEqual(self.window(2, register), expected)

    def test_faulted_mac_breaks_chain(self):
        self.set_window(0, 0, ONES_256)
        self.load_carry(0, 1000)
        self.assert_done(mac(carry=1, sa=0, sc=1, sd=2), ONES_64)
        self.assertEqual(self.model.carry_registers[1].value, ONES_64 - 1)
        self.assert_done(config_partition(0, 0, 8))
        self.assert_faults(mac(carry=0, chain_start=False, sa=9))
        result = self.assert_done(mac(carry=0, chain_start=False, sa=3, sc=3, sd=3), 0)
        self.assertFalse(self.model.last_dependent)
        self.assertEqual(self.model.read_limbs(64 * 3, 4), 1000)
        self.assertEqual(result.carry, 0)

    def test_chain_start_after_chain(self):
        self.set_window(0, 0, ONES_256)
        self.assert_done(mac(carry=3, sa=0, sd=1), ONES_64)
        result = self.assert_done(mac(carry=3, sa=2, sc=2, sd=3), 5)
        self.assertFalse(self.model.last_dependent)
        self.assertEqual(result.carry, 0)
        self.assertEqual(self.model.read_limbs(64 * (16 + 3), 4), 0)

    def test_low_limb_return(self):
        self.set_window(0, 0, ONES_256)
        self.set_window(1, 0, 9)
        result = self.assert_done(mac(OP_MAC_LOW, carry=0, sa=0, sc=1, sd=2), ONES_64)
        self.assertEqual(result.carry, 10)
        self.assertEqual(self.model.carry_registers[0].value, ONES_64 - 1)
        result = self.assert_done(mac(carry=0, chain_start=False, sa=3, sc=3, sd=3), 0)
        self.assertEqual(result.carry, 0)
        self.assertEqual(self.window(3, 0), ONES_64 - 1)

    def test_reset_clears_chain(self):
        self.set_window(0, 0, ONES_256)
        self.assert_done(mac(carry=0, sa=0, sd=1), ONES_64)
        self.model.reset()
        self.assertEqual(self.model.read_limbs(64, 4), ONES_256 - ONES_64)
        self.assert_done(mac(carry=0, chain_start=False, sa=2, sc=2, sd=2), 0)
        self.assertFalse(self.model.last_dependent)
        self.assertEqual(self.window(2, 0), 0)


# FOLD

class FoldTests(ModelTestCase):

    def test_top_above_two_to_64(self):
        self.set_window(0, 0, ONES_256)
        self.set_window(1, 0, ONES_256)
        self.load_carry(0, ONES_64)

        result = self.assert_done(mac(OP_MAC_FOLD, carry=1, sa=0, sc=1, sd=2, wd=15), ONES_64)
        self.assertEqual(result, Result(ONES_64, STATUS_DONE, 0))
        self.assertEqual(self.model.limb(64 * 3), ONES_64 - 1)
        self.assertEqual(self.model.fold_bits[0], [1, 1])

        result = self.assert_done(mac(OP_MAC_FOLD, carry=1, sa=0, sc=1, sd=4, wd=3), ONES_64)
        self.assertEqual(result, Result(ONES_64, STATUS_DONE, 0))
        self.assertEqual(self.model.limb(64 * 4 + 16), ONES_64)
        self.assertEqual(self.model.fold_bits[0], [1, 1])
        self.assertEqual(self.model.carry_registers[0].value, ONES_64)

        self.assert_done(config_fold_clear(0))
        result = self.assert_done(mac(OP_MAC_FOLD, carry=1, sa=5, sc=5, sd=5, wd=0), 0)
        self.assertEqual(result, Result(0, STATUS_DONE, 0))
        self.assertEqual(self.model.limb(64 * 5 + 4), ONES_64)
        self.assertEqual(self.model.fold_bits[0], [0, 0])

    def test_fold_bits_per_context(self):
        self.set_window(16, 0, ONES_256)
        self.load_carry(3, ONES_64)
        self.assert_done(mac(OP_MAC_FOLD, carry=2, sa=0, sc=0, sd=1, wd=0), ONES_64)
        self.assertEqual(self.model.fold_bits, [[0, 0], [1, 1], [0, 0], [0, 0]])
        result = self.assert_done(mac(OP_MAC_FOLD, carry=0, sa=0, sc=0, sd=1, wd=0), 0)
        self.assertEqual(self.model.limb(64 + 4), 0)
        self.assertEqual(result.check_code, 0)

    def test_fold_uses_other_register_of_context(self):
        self.load_carry(4, 1 << 40)
        self.load_carry(5, 1 << 41)
        self.assert_done(mac(OP_MAC_FOLD, carry=5, sa=0, sc=0, sd=0, wd=0), 0)
        self.assertEqual(self.model.limb(64 * 32 + 4), 1 << 40)
        self.assert_done(mac(OP_MAC_FOLD, carry=4, sa=0, sc=0, sd=0, wd=1), 0)
        self.assertEqual(self.model.limb(64 * 32 + 8), 0)


# CHECKS AND INJECTION

class InjectionTests(ModelTestCase):

    def test_result_injection(self):
        for mask, code_bit in ((0b00001, 0x10), (0b00010, 0x20)):
            model = self.model = self.model_class()
            self.assertEqual(model.execute(config_inject(mask)).status, STATUS_DONE)
            for register in range(8):
                result = self.assert_done(mac(carry=register, sa=2, sd=3), 7)
                self.assertEqual(result.check_code, code_bit | register)
                self.assertTrue(result.check_error)
            result = self.assert_done(mac(OP_MAC_FOLD, carry=3, sa=2, sd=3), 7)
            self.assertEqual(result.check_code, code_bit | 3)
            self.assert_done(config_check_enable(0b1111 & ~(code_bit >> 4)))
            result = self.assert_done(mac(carry=5, sa=2, sd=3), 7)
            self.assertEqual(result.check_code, 0)
            self.assertFalse(result.check_error)

    def test_carry_register_injection(self):
        self.assert_done(config_inject(0b00100))
        self.assertEqual(self.assert_done(mac(carry=3, sa=2, sd=3), 7).check_code, 0)
        self.assert_done(config_inject(0))

        result = self.assert_done(mac(carry=3, chain_start=False, sa=2, sd=3), 7)
        self.assertEqual(result.check_code, 0x40 | 0x20 | 0x10 | 3)
        result = self.assert_done(mac(carry=3, chain_start=False, sa=2, sd=3), 7)
        self.assertEqual(result.check_code, 0)

        self.assert_done(config_inject(0b00100))
        self.assert_done(mac(carry=3, sa=2, sd=3), 7)
        self.assert_done(config_inject(0))
        self.assertEqual(self.assert_done(mac(carry=3, sa=2, sd=3), 7).check_code, 0)
        self.assertEqual(
            self.assert_done(mac(carry=3, chain_start=False, sa=2, sd=3), 7).check_code, 0)

        self.assert_done(config_inject(0b00100))
        self.assert_done(mac(carry=3, sa=2, sd=3), 7)
        self.assert_done(config_inject(0))
        self.assert_done(config_check_enable(0b1011))
        result = self.assert_done(mac(carry=3, chain_start=False, sa=2, sd=3), 7)
        self.assertEqual(result.check_code, 0x20 | 0x10 | 3)

    def test_other_carry_register_injection(self):
        self.assert_done(config_inject(0b00100))
        self.assert_done(mac(carry=6, sa=2, sd=3), 7)
        self.assert_done(config_inject(0))

        # The fold check sums the stored residue of the other register, so it fails as well.
        for _ in range(2):
            result = self.assert_done(mac(OP_MAC_FOLD, carry=7, sa=2, sd=3), 7)
            self.assertEqual(result.check_code, 0x80 | 0x08 | 7)
        self.assert_done(config_check_enable(0b0011))
        result = self.assert_done(mac(OP_MAC_FOLD, carry=7, sa=2, sd=3), 7)
        self.assertEqual(result.check_code, 0)
        self.assert_done(config_check_enable(0b1111))
        result = self.assert_done(mac(carry=6, chain_start=False, sa=2, sd=3), 7)
        self.assertEqual(result.check_code, 0x40 | 0x20 | 0x10 | 6)

    def test_fold_injection(self):
        self.assert_done(config_inject(0b01000))
        self.assertEqual(self.assert_done(mac(carry=2, sa=2, sd=3), 7).check_code, 0)
        result = self.assert_done(mac(OP_MAC_FOLD, carry=2, sa=2, sd=3), 7)
        self.assertEqual(result.check_code, 0x80 | 2)
        self.assert_done(config_check_enable(0b0111))
        result = self.assert_done(mac(OP_MAC_FOLD, carry=2, sa=2, sd=3), 7)
        self.assertEqual(result.check_code, 0)

    def test_fold_copy_injection(self):
        self.assert_done(config_inject(0b10000))
        self.assertEqual(self.assert_done(mac(OP_MAC_FOLD, carry=1, sd=3), 7).check_code, 0)
        self.assertEqual(self.model.fold_bits[0], [0, 1])
        self.assert_done(config_inject(0))
        self.assertEqual(self.assert_done(mac(OP_MAC_FOLD, carry=2, sd=3), 7).check_code, 0)
        result = self.assert_done(mac(OP_MAC_FOLD, carry=0, sd=3), 7)
        self.assertEqual(result.check_code, 0x80 | 0)
        self.assertEqual(self.assert_done(mac(OP_MAC_FOLD, carry=0, sd=3), 7).check_code, 0)

        for remove in (config_fold_clear(0), None):
            self.assert_done(config_inject(0b10000))
            self.assert_done(mac(OP_MAC_FOLD, carry=1, sd=3), 7)
            if remove is None:
                self.model.reset()
            else:
                self.assert_done(remove)
                self.assert_done(config_inject(0))
            self.assertEqual(self.model.fold_bits[0], [0, 0])
            self.assertEqual(self.assert_done(mac(OP_MAC_FOLD, carry=1, sd=3), 7).check_code, 0)

    def test_all_checks_disabled(self):
        self.assert_done(config_inject(0b11111))
        self.assert_done(config_check_enable(0))
        for _ in range(3):
            result = self.assert_done(mac(OP_MAC_FOLD, carry=5, chain_start=False, sd=3), 7)
            self.assertEqual(result.check_code, 0)
            self.assertFalse(result.check_error)

    def test_reset_removes_planted_faults(self):
        self.assert_done(config_inject(0b00100))
        self.assert_done(mac(carry=0, sd=3), 7)
        self.model.reset()
        self.assertEqual(self.model.inject, 0)
        result = self.assert_done(mac(carry=0, chain_start=False, sd=3), 7)
        self.assertEqual(result.check_code, 0)


# MONTGOMERY MULTIPLY

class MontgomeryTests(ModelTestCase):
    seed = 7

    def multiply(self, seed, modulus_bits):
        generator = random.Random(seed)
        modulus = generator.getrandbits(modulus_bits) | 1 << (modulus_bits - 1) | 1
        a = generator.randrange(modulus)
        b = generator.randrange(modulus)
        product, trace = montgomery.montgomery_multiply(self.model, a, b, modulus)
        self.assertLess(product, 2 * modulus)
        self.assertEqual(product * pow(2, 4096, modulus) % modulus, a * b % modulus)
        self.assertEqual(product % modulus, a * b * pow(2, -4096, modulus) % modulus)
        return product, trace

    def test_full_multiply(self):
        product, trace = self.multiply(self.seed, 4096)
        self.assertEqual(product >> 4096, 1)
        self.assertEqual(len(trace), 1 + 64 * 32)
        for step, _, result, dependent in trace[1:]:
            self.assertEqual(dependent, step.window > 0)
            self.assertEqual(result.check_code, 0)

    def test_short_modulus(self):
        self.multiply(13, 3001)

    def test_schedule_timing(self):
        steps = montgomery.schedule()
        self.assertEqual(len(steps), 2048)
        edges, holds = montgomery.acceptance_edges(steps)
        self.assertEqual(holds, 0)
        self.assertEqual(edges[-1], 4 * 2047)
        self.assertEqual(montgomery.cycle_count(steps), 64 * 32 * 4 - 4 + 12)
        self.assertEqual(montgomery.cycle_count(steps), 8200)

        fields = [decode(step.command) for step in steps[:32]]
        self.assertEqual(fields[15].addend_limb, 61)
        self.assertEqual(fields[31].opcode, OP_MAC_FOLD)
        self.assertEqual(fields[0].opcode, OP_MAC_LOW)

    def test_schedule_hold_detected(self):
        steps = montgomery.row_schedule(0)
        reordered = steps[16:17] + steps[0:1] + steps[17:18]
        edges, holds = montgomery.acceptance_edges(reordered)
        self.assertEqual(holds, 1)
        self.assertEqual(edges, [0, 12, 16])

    def test_trace(self):
        output = subprocess.run([sys.executable, "-m", "model.montgomery", "--rows", "1"],
                                cwd=ROOT, capture_output=True, text=True, timeout=60,
                                check=True).stdout.splitlines()
        self.assertEqual(len(output), 1 + 1 + 32)
        self.assertEqual(output[1].split()[1], f"{config_fold_clear(0):08x}")
        self.assertEqual(output[2].split()[:2], ["0", "44008120"])
        last_command = montgomery.row_schedule(0)[-1].command
        self.assertEqual(output[-1].split()[:2], ["124", f"{last_command:08x}"])


# PLANTED BUGS

class NoContinuationModel(UlladullaModel):

    @staticmethod
    def touched_slots(fields):
        return [fields.multiplicand_slot, fields.addend_slot, fields.destination_slot]


class NoFoldBitModel(UlladullaModel):

    def multiply_accumulate(self, fields, multiplier):
        self.fold_bits[fields.context] = [0, 0]
        return super().multiply_accumulate(fields, multiplier)


class NoCarryInjectionModel(UlladullaModel):

    def multiply_accumulate(self, fields, multiplier):
        self.inject &= ~um.INJECT_CARRY
        return super().multiply_accumulate(fields, multiplier)


class PlantedBugTests(unittest.TestCase):

    def run_check(self, case_class, method, model_class=UlladullaModel):
        case = case_class(method)
        case.model_class = model_class
        outcome = unittest.TestResult()
        case.run(outcome)
        return outcome

    def assert_caught(self, case_class, method, model_class=UlladullaModel, **constants):
        self.assertTrue(self.run_check(case_class, method).wasSuccessful())
        with mock.patch.dict(um.__dict__, constants):
            outcome = self.run_check(case_class, method, model_class)
        self.assertTrue(outcome.failures, outcome.errors)

    def test_continuation_rule(self):
        self.assert_caught(RangeFaultTests, "test_addend_continuation_faults", NoContinuationModel)

    def test_fold_residue_constant(self):
        self.assert_caught(FoldTests, "test_top_above_two_to_64", POWER_64={7: 1, 15: 1})

    def test_result_residue_constant(self):
        self.assert_caught(ArithmeticTests, "test_all_ones", POWER_256={7: 1, 15: 1})

    def test_carry_register_injection(self):
        self.assert_caught(InjectionTests, "test_carry_register_injection", NoCarryInjectionModel)

    def test_lost_fold_bit(self):
        self.assert_caught(MontgomeryTests, "test_full_multiply", NoFoldBitModel)


if __name__ == "__main__":
    unittest.main()
