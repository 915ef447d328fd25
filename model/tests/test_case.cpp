// Case file parser: defaults, every key, and clear rejection of bad lines
#include <sstream>

#include "check.hpp"
#include "samodel/case_file.hpp"

using namespace samodel;

namespace {

bool rejects(const std::string& text, const std::string& fragment) {
    std::istringstream in(text);
    try {
        parse_case(in, "bad.case");
    } catch (const CaseError& e) {
        std::string message = e.what();
        bool ok = message.find(fragment) != std::string::npos && message.find("bad.case:") == 0;
        if (!ok) std::cerr << "unexpected message: " << message << "\n";
        return ok;
    }
    std::cerr << "accepted: " << text << "\n";
    return false;
}

}  // namespace

int main() {
    std::istringstream empty("# nothing\n\n");
    Case d = parse_case(empty, "empty");
    CHECK_EQ(d.seed, uint64_t{1});
    CHECK_EQ(d.blocks, 4u);
    CHECK_EQ(d.block_symbols, 65536u);
    CHECK_EQ(d.gap, 64u);
    CHECK_EQ(d.training, 4096u);
    CHECK(d.mode.qam16 && d.mode.differential);
    CHECK_EQ(d.mode.phases, 16u);
    CHECK_EQ(d.mode.window, 63u);
    CHECK(!d.esn0_db.has_value());
    CHECK(d.linewidth == 1e-5);
    CHECK(d.freq_offset == 0.0);
    CHECK_EQ(d.mode.control(), 0x3u);

    std::istringstream full(
        "seed 77  # comment\nblocks 6\nblock_symbols 4096\ngap 100\ntraining 0\nmodulation qpsk\ndifferential 0\n"
        "phases 8\nwindow 15\nesn0_db 14.5\nlinewidth 0\nfreq_offset -0.001\nfreq_offset_block 3 0.002\n"
        "rotation 3\nslip 2 100 -1\nslip 3 200 2 Y\nlost_clock r 4 2000 300\ncrc_error 1\nmissing_sob Y7 2\nmissing_sob F 3\n"
        "block_length 5 4000\nreset core 1 10\nskew X3 1500\nppm link -50\nppm osc 20\nstall 0.25\n");
    Case c = parse_case(full, "full");
    CHECK_EQ(c.seed, uint64_t{77});
    CHECK_EQ(c.blocks, 6u);
    CHECK_EQ(c.block_symbols, 4096u);
    CHECK_EQ(c.gap, 100u);
    CHECK_EQ(c.training, 0u);
    CHECK(!c.mode.qam16 && !c.mode.differential);
    CHECK_EQ(c.mode.control(), (1u << 2) | (2u << 4));
    CHECK(c.esn0_db && *c.esn0_db == 14.5);
    CHECK(c.frequency_in_block(2) == -0.001 && c.frequency_in_block(3) == 0.002 && c.frequency_in_block(5) == 0.002);
    CHECK_EQ(c.rotation, 3);
    CHECK(c.slips.size() == 2 && c.slips[0].quarters == -1 && !c.slips[0].polarization);
    CHECK(c.slips[1].polarization == 1u && c.slips[1].quarters == 2);
    CHECK(c.lost_clocks.size() == 1 && c.lost_clocks[0].side == Side::right && c.lost_clocks[0].cycles == 300u);
    CHECK(c.missing_starts.size() == 2 && c.missing_starts[0].pair == 15 && c.missing_starts[1].pair == frame_pair);
    CHECK_EQ(c.symbols_in_block(5), 4000u);
    CHECK_EQ(c.symbols_in_block(4), 4096u);
    CHECK(c.resets.size() == 1 && c.resets[0].domain == Domain::core);
    CHECK_EQ(c.resets[0].cycles, reset_default_cycles);
    CHECK_EQ(c.skew_ps[3], 1500u);
    CHECK(c.ppm_link == -50.0 && c.ppm_osc == 20.0 && c.stall == 0.25);

    // format_case reads back to the same settings
    std::istringstream again(format_case(c));
    Case back = parse_case(again, "again");
    CHECK(format_case(back) == format_case(c));

    // a reset may give its length in link cycles; format_case keeps it
    std::istringstream lengths("reset link_r 1 1548 580\nreset mem 0 7\n");
    Case r = parse_case(lengths, "lengths");
    CHECK(r.resets.size() == 2 && r.resets[0].domain == Domain::link_r && r.resets[0].cycle == 1548u);
    CHECK_EQ(r.resets[0].cycles, 580u);
    CHECK_EQ(r.resets[1].cycles, 16u);
    std::istringstream lengths_again(format_case(r));
    Case r_back = parse_case(lengths_again, "lengths_again");
    CHECK(r_back.resets.size() == 2 && r_back.resets[0].cycles == 580u && r_back.resets[1].cycles == 16u);

    CHECK(Mode::from_control(0x3f).window == 9 && Mode::from_control(0x0c).phases == 16);

    CHECK(rejects("bogus 1\n", "unknown key 'bogus'"));
    CHECK(rejects("seed\n", "takes 1 value"));
    CHECK(rejects("seed 1 2\n", "takes 1 value"));
    CHECK(rejects("seed -4\n", "not an unsigned integer"));
    CHECK(rejects("blocks 0\n", "outside"));
    CHECK(rejects("blocks 2\nblocks 3\n", "given twice"));
    CHECK(rejects("block_symbols 4097\n", "even"));
    CHECK(rejects("gap 10\n", "outside"));
    CHECK(rejects("modulation qam64\n", "qam16 or qpsk"));
    CHECK(rejects("differential 2\n", "outside"));
    CHECK(rejects("phases 12\n", "16, 8 or 4"));
    CHECK(rejects("window 32\n", "63, 33, 15 or 9"));
    CHECK(rejects("esn0_db loud\n", "not a number"));
    CHECK(rejects("esn0_db 12dB\n", "not a number"));
    CHECK(rejects("linewidth -1\n", "linewidth"));
    CHECK(rejects("freq_offset 0.2\n", "freq_offset"));
    CHECK(rejects("slip 0 10 0\n", "non-zero"));
    CHECK(rejects("slip 0 10 1 Z\n", "must be X or Y"));
    CHECK(rejects("slip 9 10 1\n", "refers to block 9"));
    CHECK(rejects("block_symbols 4096\nslip 0 5000 1\n", "outside block 0"));
    CHECK(rejects("lost_clock x 0 0 10\n", "side must be l or r"));
    CHECK(rejects("missing_sob Z1 0\n", "unknown pair 'Z1'"));
    CHECK(rejects("missing_sob X8 0\n", "unknown pair 'X8'"));
    CHECK(rejects("block_length 0 101\n", "even"));
    CHECK(rejects("reset disk 0 1\n", "link_l, link_r, core or mem"));
    CHECK(rejects("reset core 0 1 16 2\n", "takes 3 or 4 values"));
    CHECK(rejects("reset core 0\n", "takes 3 or 4 values"));
    CHECK(rejects("reset link_l 0 1 0\n", "outside"));
    CHECK(rejects("skew X0 2500\n", "outside"));
    CHECK(rejects("ppm cpu 3\n", "link or osc"));
    CHECK(rejects("stall 1\n", "stall"));
    return check::finish("test_case");
}
