// ============================================================================
// rc_main.c : command line of the reference model
// ============================================================================

#include <stdio.h>
#include <string.h>

#include "rc_model.h"

static int usage(void)
{
    fprintf(stderr, "usage: rc_model cases DIRECTORY [NAME]\n"
                    "       rc_model banktable FILE\n"
                    "       rc_model estimate\n"
                    "       rc_model check\n");
    return 2;
}

int main(int argc, char **argv)
{
    if (argc >= 3 && !strcmp(argv[1], "cases"))
        return rc_write_cases(argv[2], argc > 3 ? argv[3] : NULL);
    if (argc == 3 && !strcmp(argv[1], "banktable"))
        return rc_write_bank_table(argv[2]);
    if (argc == 2 && !strcmp(argv[1], "estimate"))
        return rc_print_estimate();
    if (argc == 2 && !strcmp(argv[1], "check"))
        return rc_self_test();
    return usage();
}
