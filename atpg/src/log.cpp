#include "log.h"

#include <chrono>
#include <cstdarg>
#include <cstdlib>

static FILE *log_file = nullptr;
static const auto start_time = std::chrono::steady_clock::now();

double seconds_since_start()
{
    auto now = std::chrono::steady_clock::now();
    return std::chrono::duration<double>(now - start_time).count();
}

void open_log(const std::string &path)
{
    log_file = std::fopen(path.c_str(), "w");
    if (!log_file)
        fail("cannot write %s", path.c_str());
}

void log_line(const char *format, ...)
{
    char buffer[4096];
    va_list args;
    va_start(args, format);
    std::vsnprintf(buffer, sizeof buffer, format, args);
    va_end(args);
    std::fprintf(stdout, "%s\n", buffer);
    std::fflush(stdout);
    if (log_file) {
        std::fprintf(log_file, "%s\n", buffer);
        std::fflush(log_file);
    }
}

void fail(const char *format, ...)
{
    char buffer[4096];
    va_list args;
    va_start(args, format);
    std::vsnprintf(buffer, sizeof buffer, format, args);
    va_end(args);
    std::fprintf(stderr, "nacalar_atpg: error: %s\n", buffer);
    if (log_file) {
        std::fprintf(log_file, "error: %s\n", buffer);
        std::fclose(log_file);
    }
    std::exit(1);
}
