// Symbols, modes and per-block results shared by the receivers and the records
#pragma once

#include <array>
#include <cstddef>
#include <cstdint>
#include <vector>

namespace samodel {

using std::size_t;

// One received component pair as forwarded on the link (I then Q)
struct IQ {
    int8_t i = 0;
    int8_t q = 0;
};

enum class Polarization : uint8_t { X = 0, Y = 1 };

// Chain mode, read at the first symbol of a block. control() and from_control()
// convert to and from the PHASE_CTRL register word.
struct Mode {
    bool qam16 = true;
    bool differential = true;
    unsigned phases = 16;  // 16, 8 or 4 active test phases
    unsigned window = 63;  // 63, 33, 15 or 9 symbols (21, 11, 5 or 3 core cycles)

    uint32_t control() const;
    static Mode from_control(uint32_t phase_ctrl);
    bool valid() const;
    unsigned tributaries() const { return qam16 ? 4 : 2; }
};

// Tributary t0..t3 of one polarization in one block
struct TributaryResult {
    bool locked = false;
    bool sync_lost = false;
    uint32_t bits = 0;
    uint32_t errors = 0;
    int32_t lock_symbol = -1;  // symbol on which the checker locked, -1 if never
};

struct Slip {
    uint32_t k0 = 0;        // first symbol that showed the new rotation
    uint8_t step = 0;       // new rotation minus the old, mod 4
    uint32_t declared = 0;  // symbol on which it was declared (k0 + age - 1, or the last symbol)
};

// Results of one polarization of one block, as the counting stage leaves them
struct PolarizationResult {
    int32_t frequency_word = 0;  // F, 24-bit signed, units of 2^-24 turn per symbol
    int32_t quadrant_lock = -1;  // kq, -1 if the quadrant tributaries never locked
    uint8_t h0 = 0;
    uint8_t h_end = 0;
    std::vector<Slip> slips;     // every declared slip, in index order
    bool slip_overflow = false;  // more than the slip queue holds (void cause 14)
    std::array<TributaryResult, 4> tributary{};

    uint64_t total_bits() const;
    uint64_t total_errors() const;
};

// Maximum number of declared slips per polarization and block
constexpr unsigned slip_queue_depth = 32;

}  // namespace samodel
