#include "options.h"
#include "log.h"

#include <cstdlib>

Options parse_options(int argc, char **argv)
{
    Options options;
    bool have_seed = false, have_threads = false;
    for (int i = 1; i < argc; i++) {
        std::string flag = argv[i];
        if (i + 1 >= argc)
            fail("option %s needs a value", flag.c_str());
        std::string value = argv[++i];
        if (flag == "--liberty")
            options.liberty.push_back(value);
        else if (flag == "--netlist")
            options.netlist = value;
        else if (flag == "--top")
            options.top = value;
        else if (flag == "--protocol")
            options.protocol = value;
        else if (flag == "--chains")
            options.chains = value;
        else if (flag == "--units")
            options.units = value;
        else if (flag == "--out")
            options.out = value;
        else if (flag == "--sat")
            options.sat = value;
        else if (flag == "--fsim")
            options.fsim = value;
        else if (flag == "--seed") {
            char *end = nullptr;
            options.seed = std::strtoull(value.c_str(), &end, 10);
            if (value.empty() || *end)
                fail("--seed %s is not a number", value.c_str());
            have_seed = true;
        } else if (flag == "--threads") {
            char *end = nullptr;
            long threads = std::strtol(value.c_str(), &end, 10);
            if (value.empty() || *end || threads < 1 || threads > 256)
                fail("--threads %s is not a count from 1 to 256", value.c_str());
            options.threads = static_cast<int>(threads);
            have_threads = true;
        } else {
            fail("unknown option %s", flag.c_str());
        }
    }
    if (options.liberty.empty())
        fail("--liberty is required");
    const std::pair<const char *, const std::string *> required[] = {
        {"--netlist", &options.netlist}, {"--top", &options.top},     {"--protocol", &options.protocol},
        {"--chains", &options.chains},   {"--units", &options.units}, {"--out", &options.out}};
    for (const auto &entry : required)
        if (entry.second->empty())
            fail("%s is required", entry.first);
    if (!have_seed || !have_threads)
        fail("--seed and --threads are required");
    return options;
}
