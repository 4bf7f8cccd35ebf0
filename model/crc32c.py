POLYNOMIAL = 0x1EDC6F41
INITIAL = 0xFFFFFFFF
MASK_BITS = 8
ADDRESS_BITS = 37
DATA_BITS = 64
FOLD_BITS = MASK_BITS + ADDRESS_BITS + DATA_BITS


def fold_word(mask, address, data):
    assert 0 <= mask < 1 << MASK_BITS
    assert 0 <= address < 1 << ADDRESS_BITS
    assert 0 <= data < 1 << DATA_BITS
    return (mask << (ADDRESS_BITS + DATA_BITS)) | (address << DATA_BITS) | data


def fold(crc, word, bits=FOLD_BITS):
    for position in range(bits - 1, -1, -1):
        feedback = ((crc >> 31) ^ (word >> position)) & 1
        crc = (crc << 1) & 0xFFFFFFFF
        if feedback:
            crc ^= POLYNOMIAL
    return crc


def fold_store(crc, mask, address, data):
    return fold(crc, fold_word(mask, address, data))


def crc_of_stores(stores):
    """CRC of one window: stores are (mask, address, data) tuples in order.

    Empty-mask transfers are skipped because they only end a window.
    """
    crc = INITIAL
    for mask, address, data in stores:
        if mask:
            crc = fold_store(crc, mask, address, data)
    return crc


def main(arguments):
    if len(arguments) % 3 != 0 or not arguments:
        print("usage: crc32c.py MASK ADDRESS DATA [MASK ADDRESS DATA ...]  (integers, 0x allowed)")
        return 2
    values = [int(text, 0) for text in arguments]
    stores = [tuple(values[index:index + 3]) for index in range(0, len(values), 3)]
    print(f"0x{crc_of_stores(stores):08X}")
    return 0


if __name__ == "__main__":
    import sys
    sys.exit(main(sys.argv[1:]))
