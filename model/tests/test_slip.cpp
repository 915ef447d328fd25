// Slips injected into the channel are found by the fixed receiver at their exact index
#include <sstream>

#include "check.hpp"
#include "samodel/samodel.hpp"

using namespace samodel;

namespace {

Case make_case(const std::string& settings) {
    std::istringstream in("seed 21\nblocks 2\nblock_symbols 16384\nfreq_offset 0.0004\n" + settings);
    return parse_case(in, "slip");
}

}  // namespace

int main() {
    for (const char* modulation : {"qam16", "qpsk"}) {
        for (int differential : {1, 0}) {
            std::ostringstream settings;
            settings << "modulation " << modulation << "\ndifferential " << differential
                     << "\nesn0_db 22\nslip 0 3000 1\nslip 0 9000 2\nslip 0 16380 3\nslip 1 100 3\nslip 1 16000 1\n";
            Case c = make_case(settings.str());
            Stimulus stimulus(c);
            BlockStimulus block;
            FixedReceiver receiver(c.mode);
            while (stimulus.next(block)) {
                for (const auto* symbols : {&block.x, &block.y}) {
                    PolarizationResult r = receiver.run(*symbols);
                    // slips in the last 7 symbols cannot be declared (block-end rule needs 8)
                    std::vector<InjectedSlip> visible;
                    for (const auto& s : block.slips)
                        if (s.symbol + 8 <= symbols->size()) visible.push_back(s);
                    CHECK_EQ(r.slips.size(), visible.size());
                    for (size_t n = 0; n < std::min(r.slips.size(), visible.size()); ++n) {
                        CHECK_EQ(r.slips[n].k0, visible[n].symbol);
                        CHECK_EQ(unsigned{r.slips[n].step}, static_cast<unsigned>(visible[n].quarters) & 3u);
                        CHECK(r.slips[n].declared - r.slips[n].k0 < 256u);
                    }
                    // at 22 dB the slips cost no counted errors
                    CHECK(r.total_errors() < 40u);
                }
            }
        }
    }

    // noiseless, with phase noise off: every bit right around the slips
    Case c = make_case("esn0_db none\nlinewidth 0\nslip 0 5000 1\nslip 1 7000 3\n");
    Stimulus stimulus(c);
    BlockStimulus block;
    while (stimulus.next(block)) {
        PolarizationResult r = FixedReceiver(c.mode).run(block.x);
        CHECK_EQ(r.slips.size(), size_t{1});
        CHECK_EQ(r.total_errors(), uint64_t{0});
        if (!r.slips.empty()) CHECK_EQ(r.slips[0].k0, block.block == 0 ? 5000u : 7000u);
    }

    // a step given to one polarization turns that one alone, and the other
    // keeps every symbol of the same case without the step
    Case both = make_case("esn0_db none\nlinewidth 0\n");
    for (unsigned pol : {0u, 1u}) {
        Case alone = make_case(std::string("esn0_db none\nlinewidth 0\nslip 1 6000 1 ") + (pol ? "Y" : "X") + "\n");
        Stimulus plain(both), stepped(alone);
        BlockStimulus a, b;
        while (plain.next(a) && stepped.next(b)) {
            const auto& same = pol ? b.x : b.y;
            const auto& other = pol ? a.x : a.y;
            bool equal = true;
            for (size_t k = 0; k < same.size(); ++k) equal = equal && same[k].i == other[k].i && same[k].q == other[k].q;
            CHECK(equal);
            PolarizationResult turned = FixedReceiver(alone.mode).run(pol ? b.y : b.x);
            PolarizationResult kept = FixedReceiver(alone.mode).run(pol ? b.x : b.y);
            CHECK_EQ(turned.slips.size(), size_t{b.block == 1 ? 1 : 0});
            if (b.block == 1 && !turned.slips.empty()) CHECK_EQ(turned.slips[0].k0, 6000u);
            CHECK_EQ(kept.slips.size(), size_t{0});
            CHECK_EQ(turned.total_errors() + kept.total_errors(), uint64_t{0});
        }
    }
    return check::finish("test_slip");
}
