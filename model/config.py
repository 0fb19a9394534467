from dataclasses import dataclass

import numpy as np

CONFIG_RESET = 0x0000_1253
TARGET0_RESET = 0x0206_0C06
TARGET1_RESET = 0x0307_0B05

CONFIG_MASK = 0x0000_F7F7
TARGET_MASK = 0x3F3F_3F3F


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


@dataclass(frozen=True)
class Config:
    pin_count: int = 3
    iter_cap: int = 5
    rel_shift: int = 2
    offset: int = 1
    taps: tuple = ((6, 12, 6, 2), (5, 11, 7, 3))

    @classmethod
    def from_registers(cls, config=CONFIG_RESET, target0=TARGET0_RESET, target1=TARGET1_RESET):
        config &= CONFIG_MASK
        pin_count = config & 0x7
        iter_cap = config >> 4 & 0xF
        if not 1 <= pin_count <= 6:
            raise ValueError(f"CONFIG 0x{config:08x}: PIN_COUNT {pin_count} is refused")
        if iter_cap == 0:
            raise ValueError(f"CONFIG 0x{config:08x}: ITER_CAP 0 is refused")
        taps = tuple(tuple(signed(target >> (8 * k), 6) for k in range(4)) for target in (target0, target1))
        return cls(pin_count, iter_cap, config >> 8 & 0x7, config >> 12 & 0xF, taps)

    @property
    def registers(self):
        config = self.pin_count | self.iter_cap << 4 | self.rel_shift << 8 | self.offset << 12
        targets = [sum((tap & 0x3F) << (8 * k) for k, tap in enumerate(reader)) for reader in self.taps]
        return config, targets[0], targets[1]

    @property
    def tap_array(self):
        return np.array(self.taps, dtype=np.int64)
