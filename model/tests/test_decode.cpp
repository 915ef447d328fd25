// Noiseless blocks decode without errors in every mode
#include <sstream>

#include "check.hpp"
#include "samodel/samodel.hpp"

using namespace samodel;

namespace {

// Returns h0 of the X polarization of block 0. In non-differential mode h0
// also holds the phase search's own quarter-turn ambiguity at the block start,
// so the caller compares h0 across channel rotations rather than with them.
unsigned noiseless(bool qam16, bool differential, unsigned phases, unsigned window, int rotation) {
    unsigned first_h0 = 99;
    std::ostringstream text;
    text << "seed 11\nblocks 2\nblock_symbols 8192\nesn0_db none\nlinewidth 0\nfreq_offset 0.0007\n"
         << "modulation " << (qam16 ? "qam16" : "qpsk") << "\ndifferential " << differential << "\nphases " << phases
         << "\nwindow " << window << "\nrotation " << rotation << "\n";
    std::istringstream in(text.str());
    Case c = parse_case(in, "noiseless");
    Stimulus stimulus(c);
    BlockStimulus block;
    while (stimulus.next(block)) {
        for (const auto* symbols : {&block.x, &block.y}) {
            PolarizationResult r = FixedReceiver(c.mode).run(*symbols);
            CHECK(r.quadrant_lock >= 0);
            CHECK(r.slips.empty());
            if (differential) CHECK_EQ(unsigned{r.h0}, 0u);
            CHECK_EQ(unsigned{r.h_end}, unsigned{r.h0});
            if (first_h0 == 99) first_h0 = r.h0;
            for (unsigned t = 0; t < 4; ++t) {
                bool used = t < c.mode.tributaries();
                CHECK_EQ(r.tributary[t].locked, used);
                CHECK_EQ(r.tributary[t].errors, 0u);
                if (used) CHECK(r.tributary[t].bits > 8192u - 64u);
                else CHECK_EQ(r.tributary[t].bits, 0u);
            }
        }
    }
    return first_h0;
}

}  // namespace

int main() {
    for (bool qam16 : {true, false}) {
        for (bool differential : {true, false}) {
            unsigned base = noiseless(qam16, differential, 16, 63, 0);
            for (int rotation : {1, 2, 3}) {
                unsigned h0 = noiseless(qam16, differential, 16, 63, rotation);
                CHECK_EQ(h0, differential ? 0u : (base + static_cast<unsigned>(rotation)) & 3u);
            }
        }
    }
    // 16-QAM with 8 phases and a 9-symbol window, or 4 phases and any window
    // shorter than 63 symbols, makes errors even without noise, so the reduced
    // settings are tried where they are clean
    noiseless(true, true, 8, 33, 1);
    noiseless(true, false, 4, 63, 2);
    noiseless(true, true, 8, 15, 0);
    noiseless(false, true, 4, 9, 3);
    noiseless(false, false, 8, 15, 1);
    return check::finish("test_decode");
}
