from dataclasses import dataclass
from typing import NamedTuple

# SIZES
LIMB_BITS = 64
LIMB_MASK = (1 << LIMB_BITS) - 1
WINDOW_LIMBS = 4
WINDOW_MASK = (1 << (LIMB_BITS * WINDOW_LIMBS)) - 1
SLOT_LIMBS = 64
SLOT_WINDOWS = SLOT_LIMBS // WINDOW_LIMBS
SLOTS = 64
BANKS = 16
BANK_ROWS = 256
CONTEXTS = 4
CONTEXT_SLOTS = 16
CARRY_REGISTERS = 8

# OPCODES
OP_MAC = 0
OP_MAC_LOW = 1
OP_MAC_FOLD = 2
OP_CONFIG = 3

# CONFIGURATION ITEMS
ITEM_PARTITION = 0
ITEM_CHECK_ENABLE = 1
ITEM_INJECT = 2
ITEM_FOLD_CLEAR = 3

# RESULT STATUS
STATUS_DONE = 0
STATUS_RANGE = 1
STATUS_CONFIG = 2

# CHECK ENABLE AND INJECTION BITS
CHECK_RESULT_7 = 1 << 0
CHECK_RESULT_15 = 1 << 1
CHECK_CARRY = 1 << 2
CHECK_FOLD = 1 << 3
CHECK_ALL = 0b1111
INJECT_RESULT_7 = 1 << 0
INJECT_RESULT_15 = 1 << 1
INJECT_CARRY = 1 << 2
INJECT_FOLD = 1 << 3
INJECT_FOLD_COPY = 1 << 4

# CHECK CODE BITS
CODE_FOLD = 1 << 7
CODE_CARRY_OWN = 1 << 6
CODE_RESULT_15 = 1 << 5
CODE_RESULT_7 = 1 << 4
CODE_CARRY_OTHER = 1 << 3
CODE_REGISTER_MASK = 0b111
CODE_ERROR_MASK = 0b1111_1000

# RESIDUES
MODULI = (7, 15)
POWER_256 = {7: 2, 15: 1}  # 2^256 mod m
POWER_64 = {7: 2, 15: 1}   # 2^64 mod m


def residue(value, modulus):
    return value % modulus


def limbs_to_int(limbs):
    value = 0
    for index, limb in enumerate(limbs):
        value |= (limb & LIMB_MASK) << (LIMB_BITS * index)
    return value


def int_to_limbs(value, count):
    return [(value >> (LIMB_BITS * index)) & LIMB_MASK for index in range(count)]


# COMMAND ENCODING

@dataclass(frozen=True)
class MacCommand:
    opcode: int
    carry: int
    chain_start: bool
    multiplicand_slot: int
    multiplicand_window: int
    addend_slot: int
    addend_limb: int
    destination_slot: int
    destination_window: int

    @property
    def context(self):
        return self.carry >> 1

    @property
    def other_carry(self):
        return self.carry ^ 1


@dataclass(frozen=True)
class ConfigCommand:
    item: int
    context: int = 0
    base: int = 0
    count: int = 0
    value: int = 0


def _field(value, width, name):
    if not 0 <= value < (1 << width):
        raise ValueError(f"{name} = {value} does not fit in {width} bits")
    return value


def encode_mac(opcode, carry, chain_start, multiplicand_slot, multiplicand_window,
               addend_slot, addend_limb, destination_slot, destination_window):
    if opcode not in (OP_MAC, OP_MAC_LOW, OP_MAC_FOLD):
        raise ValueError(f"opcode {opcode} is not a MAC")
    return (opcode << 30
            | _field(carry, 3, "carry register") << 27
            | int(bool(chain_start)) << 26
            | _field(multiplicand_slot, 4, "multiplicand slot") << 22
            | _field(multiplicand_window, 4, "multiplicand window") << 18
            | _field(addend_slot, 4, "addend slot") << 14
            | _field(addend_limb, 6, "addend limb") << 8
            | _field(destination_slot, 4, "destination slot") << 4
            | _field(destination_window, 4, "destination window"))


def encode_config(item, context=0, base=0, count=0, value=0):
    return (OP_CONFIG << 30
            | _field(item, 4, "item") << 26
            | _field(context, 2, "context") << 24
            | _field(base, 6, "base slot") << 16
            | _field(count, 5, "slot count") << 8
            | _field(value, 5, "value"))


def config_partition(context, base, count):
    return encode_config(ITEM_PARTITION, context=context, base=base, count=count)


def config_check_enable(enables):
    return encode_config(ITEM_CHECK_ENABLE, value=enables)


def config_inject(mask):
    return encode_config(ITEM_INJECT, value=mask)


def config_fold_clear(context):
    return encode_config(ITEM_FOLD_CLEAR, context=context)


def decode(command):
    if not 0 <= command <= 0xFFFF_FFFF:
        raise ValueError(f"command {command:#x} is not a 32-bit word")
    opcode = command >> 30
    if opcode == OP_CONFIG:
        return ConfigCommand(
            item=(command >> 26) & 0xF,
            context=(command >> 24) & 0x3,
            base=(command >> 16) & 0x3F,
            count=(command >> 8) & 0x1F,
            value=command & 0x1F)
    return MacCommand(
        opcode=opcode,
        carry=(command >> 27) & 0x7,
        chain_start=bool((command >> 26) & 1),
        multiplicand_slot=(command >> 22) & 0xF,
        multiplicand_window=(command >> 18) & 0xF,
        addend_slot=(command >> 14) & 0xF,
        addend_limb=(command >> 8) & 0x3F,
        destination_slot=(command >> 4) & 0xF,
        destination_window=command & 0xF)


def encode(fields):
    if isinstance(fields, ConfigCommand):
        return encode_config(fields.item, fields.context, fields.base, fields.count, fields.value)
    return encode_mac(fields.opcode, fields.carry, fields.chain_start,
                      fields.multiplicand_slot, fields.multiplicand_window,
                      fields.addend_slot, fields.addend_limb,
                      fields.destination_slot, fields.destination_window)


# STATE RECORDS

class Result(NamedTuple):
    carry: int
    status: int
    check_code: int

    @property
    def check_error(self):
        return bool(self.check_code & CODE_ERROR_MASK)


@dataclass
class CarryRegister:
    value: int = 0
    residue_7: int = 0
    residue_15: int = 0

    def load(self, value, planted=False):
        self.value = value
        self.residue_7 = residue(value, 7)
        self.residue_15 = residue(value, 15)
        if planted:
            self.residue_7 ^= 1
            self.residue_15 ^= 1

    def stored_residue(self, modulus):
        return self.residue_7 if modulus == 7 else self.residue_15

    def consistent(self):
        return (self.residue_7 == residue(self.value, 7)
                and self.residue_15 == residue(self.value, 15))


@dataclass
class Partition:
    base: int
    count: int


# MODEL

class UlladullaModel:

    def __init__(self):
        self.banks = [[0] * BANK_ROWS for _ in range(BANKS)]
        self.reset()

    def reset(self):
        self.carry_registers = [CarryRegister() for _ in range(CARRY_REGISTERS)]
        self.fold_bits = [[0, 0] for _ in range(CONTEXTS)]
        self.partitions = [Partition(CONTEXT_SLOTS * context, CONTEXT_SLOTS)
                           for context in range(CONTEXTS)]
        self.check_enable = CHECK_ALL
        self.inject = 0
        self.previous_mac = None
        self.last_dependent = False

    # BANK ACCESS

    @staticmethod
    def limb_location(global_limb):
        return global_limb % BANKS, global_limb // BANKS

    def bank_row(self, bank, row):
        return self.banks[bank][row]

    def set_bank_row(self, bank, row, value):
        self.banks[bank][row] = value & LIMB_MASK

    def limb(self, global_limb):
        bank, row = self.limb_location(global_limb)
        return self.banks[bank][row]

    def set_limb(self, global_limb, value):
        bank, row = self.limb_location(global_limb)
        self.banks[bank][row] = value & LIMB_MASK

    def read_limbs(self, first, count):
        return limbs_to_int(self.limb(first + index) for index in range(count))

    def write_limbs(self, first, count, value):
        for index, limb in enumerate(int_to_limbs(value, count)):
            self.set_limb(first + index, limb)

    def read_slot(self, slot):
        return self.read_limbs(SLOT_LIMBS * slot, SLOT_LIMBS)

    def write_slot(self, slot, value):
        self.write_limbs(SLOT_LIMBS * slot, SLOT_LIMBS, value)

    def fold_bit(self, context):
        return self.fold_bits[context][0]

    # L2 PORT

    def l2_read(self, address):
        _field(address, 10, "L2 address")
        return self.read_limbs(WINDOW_LIMBS * address, WINDOW_LIMBS)

    def l2_write(self, address, data):
        _field(address, 10, "L2 address")
        self.write_limbs(WINDOW_LIMBS * address, WINDOW_LIMBS, data)

    def l2_request(self, write, address, data=0):
        if write:
            self.l2_write(address, data)
            return 0
        return self.l2_read(address)

    # COMMANDS

    def execute(self, command, multiplier=0):
        _field(multiplier, 64, "multiplier")
        fields = decode(command)
        if isinstance(fields, ConfigCommand):
            return self.configure(fields)
        return self.multiply_accumulate(fields, multiplier)

    def configure(self, fields):
        if fields.item == ITEM_PARTITION:
            if fields.count > CONTEXT_SLOTS:
                return Result(0, STATUS_CONFIG, 0)
            self.partitions[fields.context] = Partition(fields.base, fields.count)
        elif fields.item == ITEM_CHECK_ENABLE:
            self.check_enable = fields.value & 0xF
        elif fields.item == ITEM_INJECT:
            self.inject = fields.value & 0x1F
        elif fields.item == ITEM_FOLD_CLEAR:
            self.fold_bits[fields.context] = [0, 0]
        else:
            return Result(0, STATUS_CONFIG, 0)
        return Result(0, STATUS_DONE, 0)

    @staticmethod
    def touched_slots(fields):
        slots = [fields.multiplicand_slot, fields.addend_slot]
        if fields.addend_limb > SLOT_LIMBS - WINDOW_LIMBS:
            slots.append(fields.addend_slot + 1)
        slots.append(fields.destination_slot)
        if fields.opcode == OP_MAC_FOLD and fields.destination_window == SLOT_WINDOWS - 1:
            slots.append(fields.destination_slot + 1)
        return slots

    def range_fault(self, fields):
        partition = self.partitions[fields.context]
        return any(slot >= partition.count or partition.base + slot > SLOTS - 1
                   for slot in self.touched_slots(fields))

    def multiply_accumulate(self, fields, multiplier):
        register = fields.carry
        context = fields.context
        faulted = self.range_fault(fields)

        # Chaining is invisible at the ports and is kept only so that tests can see which
        # MACs the pipeline runs as dependent.
        self.last_dependent = (not faulted and not fields.chain_start
                               and self.previous_mac == (register, False))
        self.previous_mac = (register, faulted)
        if faulted:
            return Result(0, STATUS_RANGE, 0)

        # operand read
        base = self.partitions[context].base
        multiplicand_first = (SLOT_LIMBS * (base + fields.multiplicand_slot)
                              + WINDOW_LIMBS * fields.multiplicand_window)
        addend_first = SLOT_LIMBS * (base + fields.addend_slot) + fields.addend_limb
        destination_first = (SLOT_LIMBS * (base + fields.destination_slot)
                             + WINDOW_LIMBS * fields.destination_window)
        multiplicand = self.read_limbs(multiplicand_first, WINDOW_LIMBS)
        addend = self.read_limbs(addend_first, WINDOW_LIMBS)
        own = self.carry_registers[register]
        other = self.carry_registers[fields.other_carry]
        carry_in = 0 if fields.chain_start else own.value

        # arithmetic
        total = multiplicand * multiplier + addend + carry_in
        low = total & WINDOW_MASK
        high = total >> (LIMB_BITS * WINDOW_LIMBS)
        fold = fields.opcode == OP_MAC_FOLD
        if fold:
            fold_old = self.fold_bits[context][0]
            top = high + other.value + fold_old

        # checks
        code = 0
        for modulus, code_bit, inject_bit in ((7, CODE_RESULT_7, INJECT_RESULT_7),
                                              (15, CODE_RESULT_15, INJECT_RESULT_15)):
            carry_residue = 0 if fields.chain_start else own.stored_residue(modulus)
            predicted = (residue(multiplicand, modulus) * residue(multiplier, modulus)
                         + residue(addend, modulus) + carry_residue) % modulus
            observed = (residue(low, modulus)
                        + residue(high, modulus) * POWER_256[modulus]) % modulus
            if predicted != observed or self.inject & inject_bit:
                code |= code_bit
        if not fields.chain_start and not own.consistent():
            code |= CODE_CARRY_OWN
        if fold:
            if not other.consistent():
                code |= CODE_CARRY_OTHER
            fold_failed = (self.fold_bits[context][0] != self.fold_bits[context][1]
                           or self.inject & INJECT_FOLD)
            for modulus in MODULI:
                predicted = (residue(high, modulus) + other.stored_residue(modulus)
                             + fold_old) % modulus
                observed = (residue(top & LIMB_MASK, modulus)
                            + (top >> LIMB_BITS) * POWER_64[modulus]) % modulus
                fold_failed = fold_failed or predicted != observed
            if fold_failed:
                code |= CODE_FOLD
        code &= self.enabled_code_bits()
        if code:
            code |= register

        # write back
        self.write_limbs(destination_first, WINDOW_LIMBS, low)
        if fold:
            self.set_limb(destination_first + WINDOW_LIMBS, top & LIMB_MASK)
            fold_new = top >> LIMB_BITS
            fold_copy = fold_new ^ 1 if self.inject & INJECT_FOLD_COPY else fold_new
            self.fold_bits[context] = [fold_new, fold_copy]
        own.load(high, planted=bool(self.inject & INJECT_CARRY))

        result_carry = low & LIMB_MASK if fields.opcode == OP_MAC_LOW else high
        return Result(result_carry, STATUS_DONE, code)

    def enabled_code_bits(self):
        bits = 0
        if self.check_enable & CHECK_RESULT_7:
            bits |= CODE_RESULT_7
        if self.check_enable & CHECK_RESULT_15:
            bits |= CODE_RESULT_15
        if self.check_enable & CHECK_CARRY:
            bits |= CODE_CARRY_OWN | CODE_CARRY_OTHER
        if self.check_enable & CHECK_FOLD:
            bits |= CODE_FOLD
        return bits
