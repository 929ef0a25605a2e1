.. ------------------------------------------------------------
.. r10_tracking_study.rst: the tracker's tracking study, release 1.1
.. ------------------------------------------------------------

Run r10: tracking study of the second observation
=================================================

Commands, on the reference model of commit 45d7626 (the model is the
same at commits 0239aa3 to 6974989)::

    make model-tests
    python3 -m pytest -q tests/model/test_observation.py -p no:cacheprovider -s

``make model-tests`` at commit 0239aa3 gave 586 passed (257 s). The study
(tests/model/test_observation.py) runs every row below with the second
observation (release 1.1) and without it (release 1.0's estimates), each
run with its own fixed seed, and asserts the bars of specification
section 3.3; all passed. Its printed table is copied below unchanged. The
last column counts the bursts at each tracker level (0 to 3) from burst 20
on, in the release 1.1 run. "whole" and "worst" are errors in dB over the
whole run and the worst 100 symbols; "acquired" is the symbol from which
every per-symbol error stays below -20 dB (None: not within the run).

Not checked here: the RTL (the bench and the tracker unit bench compare
it with this model bit for bit), and channels other than those listed.

::

    run                                guard  RMS  release 1.0              release 1.1              levels 0-3 from burst 20
    one path +80 Hz                        0  0.1  whole -8.7 acquired None whole -18.6 acquired None [0, 3, 30, 47]
    one path +80 Hz                        0  0.3  whole -27.6 acquired 27  whole -27.6 acquired 26  [71, 5, 4, 0]
    one path +80 Hz                        0  0.6  whole -27.8 acquired 19  whole -27.8 acquired 8   [79, 1, 0, 0]
    one path +80 Hz                        1  0.1  whole -7.9 acquired None whole -19.3 acquired None [0, 0, 24, 56]
    one path +80 Hz                        1  0.3  whole -27.7 acquired 27  whole -27.7 acquired 27  [74, 5, 1, 0]
    one path +80 Hz                        1  0.6  whole -27.6 acquired 15  whole -27.6 acquired 12  [80, 0, 0, 0]
    one path +80 Hz                        2  0.1  whole -6.5 acquired None whole -19.8 acquired None [0, 0, 10, 70]
    one path +80 Hz                        2  0.3  whole -27.8 acquired 23  whole -27.8 acquired 12  [75, 3, 1, 1]
    one path +80 Hz                        2  0.6  whole -28.0 acquired 19  whole -28.0 acquired 12  [80, 0, 0, 0]
    one path +80 Hz                        3  0.1  whole -5.0 acquired None whole -20.5 acquired 98  [0, 0, 1, 79]
    one path +80 Hz                        3  0.3  whole -27.8 acquired 31  whole -27.8 acquired 30  [68, 5, 5, 2]
    one path +80 Hz                        3  0.6  whole -27.8 acquired 15  whole -27.8 acquired 12  [80, 0, 0, 0]
    one path -80 Hz                        0  0.1  whole -8.7 acquired None whole -18.7 acquired None [0, 2, 32, 46]
    one path -80 Hz                        0  0.3  whole -27.8 acquired 27  whole -27.8 acquired 26  [71, 5, 4, 0]
    one path -80 Hz                        0  0.6  whole -27.7 acquired 19  whole -27.7 acquired 12  [79, 1, 0, 0]
    one path -80 Hz                        1  0.1  whole -7.9 acquired None whole -19.4 acquired None [0, 0, 24, 56]
    one path -80 Hz                        1  0.3  whole -27.8 acquired 27  whole -27.8 acquired 27  [74, 5, 1, 0]
    one path -80 Hz                        1  0.6  whole -27.8 acquired 15  whole -27.8 acquired 12  [80, 0, 0, 0]
    one path -80 Hz                        2  0.1  whole -6.5 acquired None whole -20.1 acquired None [0, 0, 9, 71]
    one path -80 Hz                        2  0.3  whole -27.7 acquired 23  whole -27.7 acquired 12  [75, 3, 1, 1]
    one path -80 Hz                        2  0.6  whole -27.7 acquired 19  whole -27.7 acquired 12  [80, 0, 0, 0]
    one path -80 Hz                        3  0.1  whole -5.0 acquired None whole -20.6 acquired 98  [0, 0, 1, 79]
    one path -80 Hz                        3  0.3  whole -27.6 acquired 31  whole -27.6 acquired 30  [67, 6, 5, 2]
    one path -80 Hz                        3  0.6  whole -27.7 acquired 15  whole -27.7 acquired 12  [80, 0, 0, 0]
    two paths 80 Hz                        0  0.1  whole -13.2              whole -13.6              [35, 31, 29, 25]
    two paths 80 Hz                        0  0.3  whole -28.0              whole -28.0              [115, 4, 1, 0]
    two paths 80 Hz                        0  0.6  whole -27.3              whole -27.3              [120, 0, 0, 0]
    two paths 80 Hz                        1  0.1  whole -12.4              whole -13.5              [27, 31, 32, 30]
    two paths 80 Hz                        1  0.3  whole -27.8              whole -27.8              [118, 2, 0, 0]
    two paths 80 Hz                        1  0.6  whole -27.4              whole -27.4              [120, 0, 0, 0]
    two paths 80 Hz                        2  0.1  whole -10.5              whole -13.9              [2, 37, 38, 43]
    two paths 80 Hz                        2  0.3  whole -27.5              whole -27.5              [115, 4, 1, 0]
    two paths 80 Hz                        2  0.6  whole -27.7              whole -27.7              [120, 0, 0, 0]
    two paths 80 Hz                        3  0.1  whole -9.6               whole -13.7              [0, 34, 29, 57]
    two paths 80 Hz                        3  0.3  whole -27.7              whole -27.7              [111, 7, 2, 0]
    two paths 80 Hz                        3  0.6  whole -27.7              whole -27.7              [120, 0, 0, 0]
    one path, RATE_GAIN 0                  0  0.1  whole -1.4               whole -17.5              [0, 0, 0, 80]
    one path, RATE_GAIN 0                  0  0.3  whole -1.4               whole -17.5              [0, 0, 0, 80]
    one path, RATE_GAIN 0                  0  0.6  whole -1.4               whole -17.5              [0, 0, 0, 80]
    one path, RATE_GAIN 0                  1  0.1  whole -1.2               whole -17.4              [0, 0, 0, 80]
    one path, RATE_GAIN 0                  1  0.3  whole -1.2               whole -17.4              [0, 0, 0, 80]
    one path, RATE_GAIN 0                  1  0.6  whole -1.2               whole -17.4              [0, 0, 0, 80]
    one path, RATE_GAIN 0                  2  0.1  whole -0.9               whole -17.2              [0, 0, 0, 80]
    one path, RATE_GAIN 0                  2  0.3  whole -0.9               whole -17.2              [0, 0, 0, 80]
    one path, RATE_GAIN 0                  2  0.6  whole -0.9               whole -17.2              [0, 0, 0, 80]
    one path, RATE_GAIN 0                  3  0.1  whole -0.4               whole -16.7              [0, 0, 0, 80]
    one path, RATE_GAIN 0                  3  0.3  whole -0.4               whole -16.8              [0, 0, 0, 80]
    one path, RATE_GAIN 0                  3  0.6  whole -0.4               whole -16.8              [0, 0, 0, 80]
    static echo beside 80 Hz               0  0.1  whole -7.7               whole -12.8              [0, 9, 75, 36]
    static echo beside 80 Hz               0  0.3  whole -8.0               whole -13.1              [0, 0, 120, 0]
    static echo beside 80 Hz               0  0.6  whole -7.4               whole -12.8              [0, 0, 119, 1]
    static echo beside 80 Hz               1  0.1  whole -7.2               whole -13.3              [0, 1, 78, 41]
    static echo beside 80 Hz               1  0.3  whole -7.9               whole -13.0              [0, 0, 120, 0]
    static echo beside 80 Hz               1  0.6  whole -7.2               whole -12.8              [0, 0, 117, 3]
    static echo beside 80 Hz               2  0.1  whole -6.3               whole -13.1              [0, 0, 56, 64]
    static echo beside 80 Hz               2  0.3  whole -7.6               whole -13.0              [0, 0, 119, 1]
    static echo beside 80 Hz               2  0.6  whole -6.9               whole -12.9              [0, 0, 83, 37]
    static echo beside 80 Hz               3  0.1  whole -5.3               whole -13.7              [0, 0, 11, 109]
    static echo beside 80 Hz               3  0.3  whole -7.1               whole -12.7              [0, 0, 112, 8]
    static echo beside 80 Hz               3  0.6  whole -5.0               whole -14.1              [0, 0, 7, 113]
    TU6, 25 dB                             0  0.1  whole -4.4 worst -3.9    whole -19.1 worst -18.2  [0, 2, 110, 968]
    TU6, 25 dB                             0  0.3  whole -3.6 worst -2.7    whole -19.0 worst -18.1  [0, 2, 73, 1005]
    TU6, 25 dB                             0  0.6  whole -3.5 worst -2.7    whole -13.0 worst -10.6  [0, 0, 36, 1044]
    TU6, 25 dB                             1  0.1  whole -4.6 worst -4.0    whole -19.0 worst -18.2  [0, 5, 141, 934]
    TU6, 25 dB                             1  0.3  whole -3.9 worst -3.0    whole -19.1 worst -17.7  [0, 0, 59, 1021]
    TU6, 25 dB                             1  0.6  whole -3.3 worst -2.8    whole -14.0 worst -12.1  [0, 0, 20, 1060]
    TU6, 25 dB                             2  0.1  whole -4.3 worst -3.7    whole -18.8 worst -17.9  [0, 12, 109, 959]
    TU6, 25 dB                             2  0.3  whole -3.6 worst -2.6    whole -18.8 worst -17.8  [0, 1, 41, 1038]
    TU6, 25 dB                             2  0.6  whole -3.2 worst -2.8    whole -14.8 worst -13.3  [0, 0, 26, 1054]
    TU6, 25 dB                             3  0.1  whole -3.0 worst -2.4    whole -18.8 worst -17.9  [0, 0, 10, 1070]
    TU6, 25 dB                             3  0.3  whole -3.1 worst -2.3    whole -18.6 worst -17.8  [0, 0, 28, 1052]
    TU6, 25 dB                             3  0.6  whole -3.0 worst -2.0    whole -13.9 worst -10.9  [0, 0, 22, 1058]
    TU6, 10 dB                             0  0.1  whole -4.5 worst -3.5    whole -11.9 worst -10.2  [13, 157, 471, 439]
    TU6, 10 dB                             0  0.3  whole -3.5 worst -2.9    whole -12.4 worst -10.8  [0, 49, 406, 625]
    TU6, 10 dB                             0  0.6  whole -3.2 worst -2.5    whole -11.0 worst -10.1  [0, 21, 272, 787]
    TU6, 10 dB                             1  0.1  whole -4.3 worst -3.2    whole -11.9 worst -10.1  [14, 135, 438, 493]
    TU6, 10 dB                             1  0.3  whole -3.5 worst -2.8    whole -12.1 worst -10.3  [0, 64, 437, 579]
    TU6, 10 dB                             1  0.6  whole -3.2 worst -2.4    whole -10.5 worst -9.0   [0, 47, 370, 663]
    TU6, 10 dB                             2  0.1  whole -3.9 worst -2.8    whole -12.0 worst -10.5  [2, 92, 410, 576]
    TU6, 10 dB                             2  0.3  whole -3.2 worst -2.3    whole -12.7 worst -10.6  [0, 45, 345, 690]
    TU6, 10 dB                             2  0.6  whole -3.2 worst -2.6    whole -10.8 worst -9.6   [0, 33, 352, 695]
    TU6, 10 dB                             3  0.1  whole -3.3 worst -2.7    whole -11.7 worst -9.4   [3, 66, 388, 623]
    TU6, 10 dB                             3  0.3  whole -2.7 worst -2.2    whole -12.6 worst -11.1  [0, 8, 261, 811]
    TU6, 10 dB                             3  0.6  whole -2.6 worst -2.2    whole -10.8 worst -9.7   [0, 9, 229, 842]
    recovery +80 Hz                        0  0.1  whole -13.4              whole -18.2              [40, 41, 89, 410]
    recovery +80 Hz                        0  0.3  whole -27.8              whole -27.8              [172, 10, 22, 376]
    recovery +80 Hz                        0  0.6  whole -27.6              whole -27.6              [182, 5, 26, 367]
    recovery +80 Hz                        1  0.1  whole -11.4              whole -15.6              [36, 45, 99, 400]
    recovery +80 Hz                        1  0.3  whole -27.7              whole -27.7              [181, 10, 33, 356]
    recovery +80 Hz                        1  0.6  whole -27.8              whole -27.8              [180, 4, 31, 365]
    recovery +80 Hz                        2  0.1  whole -10.5              whole -18.2              [14, 40, 73, 453]
    recovery +80 Hz                        2  0.3  whole -27.8              whole -27.8              [170, 9, 17, 384]
    recovery +80 Hz                        2  0.6  whole -27.7              whole -27.7              [178, 6, 4, 392]
    recovery +80 Hz                        3  0.1  whole -1.7               whole -20.2              [0, 1, 31, 548]
    recovery +80 Hz                        3  0.3  whole -27.8              whole -27.8              [173, 10, 15, 382]
    recovery +80 Hz                        3  0.6  whole -27.7              whole -27.7              [167, 6, 15, 392]
    recovery -80 Hz                        0  0.1  whole -6.7               whole -16.8              [0, 22, 91, 467]
    recovery -80 Hz                        0  0.3  whole -27.7              whole -27.7              [171, 15, 23, 371]
    recovery -80 Hz                        0  0.6  whole -27.8              whole -27.8              [185, 3, 25, 367]
    recovery -80 Hz                        1  0.1  whole -10.1              whole -17.5              [11, 43, 85, 441]
    recovery -80 Hz                        1  0.3  whole -27.8              whole -27.8              [155, 11, 43, 371]
    recovery -80 Hz                        1  0.6  whole -27.8              whole -27.8              [185, 3, 11, 381]
    recovery -80 Hz                        2  0.1  whole -11.9              whole -18.0              [27, 37, 73, 443]
    recovery -80 Hz                        2  0.3  whole -27.7              whole -27.7              [149, 9, 29, 393]
    recovery -80 Hz                        2  0.6  whole -27.7              whole -27.7              [172, 6, 19, 383]
    recovery -80 Hz                        3  0.1  whole -3.5               whole -19.9              [0, 0, 43, 537]
    recovery -80 Hz                        3  0.3  whole -27.9              whole -27.9              [171, 7, 16, 386]
    recovery -80 Hz                        3  0.6  whole -27.7              whole -27.7              [176, 5, 27, 372]
    static echo at 30                      1  0.1  whole -24.7              whole -24.7              [120, 0, 0, 0]
    static echo at 30                      1  0.3  whole -24.3              whole -24.3              [120, 0, 0, 0]
    static echo at 30                      1  0.6  whole -23.4              whole -23.4              [120, 0, 0, 0]
    static echo at 30                      2  0.1  whole -24.6              whole -24.6              [120, 0, 0, 0]
    static echo at 30                      2  0.3  whole -24.0              whole -24.0              [120, 0, 0, 0]
    static echo at 30                      2  0.6  whole -23.7              whole -23.7              [120, 0, 0, 0]
    static echo at 30                      3  0.1  whole -24.7              whole -24.7              [120, 0, 0, 0]
    static echo at 30                      3  0.3  whole -24.1              whole -24.1              [120, 0, 0, 0]
    static echo at 30                      3  0.6  whole -23.6              whole -23.6              [120, 0, 0, 0]
    static echo at 43                      2  0.1  whole -20.3              whole -20.3              [120, 0, 0, 0]
    static echo at 43                      2  0.3  whole -20.1              whole -20.1              [120, 0, 0, 0]
    static echo at 43                      2  0.6  whole -19.8              whole -19.8              [120, 0, 0, 0]
    static echo at 43                      3  0.1  whole -20.2              whole -20.2              [120, 0, 0, 0]
    static echo at 43                      3  0.3  whole -20.1              whole -20.1              [120, 0, 0, 0]
    static echo at 43                      3  0.6  whole -19.8              whole -19.8              [120, 0, 0, 0]
    static echo at 85                      3  0.1  whole -10.6              whole -10.6              [120, 0, 0, 0]
    static echo at 85                      3  0.3  whole -10.6              whole -10.6              [120, 0, 0, 0]
    static echo at 85                      3  0.6  whole -10.6              whole -10.6              [120, 0, 0, 0]
    static echo at 43, 10 dB               2  0.1  whole -13.1              whole -13.1              [120, 0, 0, 0]
    static echo at 43, 10 dB               2  0.3  whole -12.3              whole -12.3              [120, 0, 0, 0]
    static echo at 43, 10 dB               2  0.6  whole -12.3              whole -12.2              [114, 6, 0, 0]
    static echo at 43, 10 dB               3  0.1  whole -13.2              whole -13.2              [120, 0, 0, 0]
    static echo at 43, 10 dB               3  0.3  whole -12.2              whole -12.2              [120, 0, 0, 0]
    static echo at 43, 10 dB               3  0.6  whole -12.3              whole -12.3              [117, 3, 0, 0]
    static echo at 43, 13 dB               2  0.1  whole -15.4              whole -15.4              [120, 0, 0, 0]
    static echo at 43, 13 dB               2  0.3  whole -14.6              whole -14.6              [120, 0, 0, 0]
    static echo at 43, 13 dB               2  0.6  whole -14.4              whole -14.4              [120, 0, 0, 0]
    static echo at 43, 13 dB               3  0.1  whole -15.6              whole -15.6              [120, 0, 0, 0]
    static echo at 43, 13 dB               3  0.3  whole -14.6              whole -14.6              [120, 0, 0, 0]
    static echo at 43, 13 dB               3  0.6  whole -14.6              whole -14.6              [120, 0, 0, 0]
    static echo at 43, 16 dB               2  0.1  whole -17.4              whole -17.4              [120, 0, 0, 0]
    static echo at 43, 16 dB               2  0.3  whole -16.6              whole -16.6              [120, 0, 0, 0]
    static echo at 43, 16 dB               2  0.6  whole -16.5              whole -16.5              [120, 0, 0, 0]
    static echo at 43, 16 dB               3  0.1  whole -17.5              whole -17.5              [120, 0, 0, 0]
    static echo at 43, 16 dB               3  0.3  whole -16.5              whole -16.5              [120, 0, 0, 0]
    static echo at 43, 16 dB               3  0.6  whole -16.6              whole -16.6              [120, 0, 0, 0]
    static echo at 30, 13 dB               1  0.1  whole -16.7              whole -16.7              [120, 0, 0, 0]
    static echo at 30, 13 dB               1  0.3  whole -15.5              whole -15.5              [120, 0, 0, 0]
    static echo at 30, 13 dB               1  0.6  whole -15.3              whole -15.3              [120, 0, 0, 0]
    static echo at 30, 13 dB               2  0.1  whole -16.8              whole -16.8              [120, 0, 0, 0]
    static echo at 30, 13 dB               2  0.3  whole -15.6              whole -15.6              [120, 0, 0, 0]
    static echo at 30, 13 dB               2  0.6  whole -15.5              whole -15.5              [120, 0, 0, 0]
    static echo at 30, 13 dB               3  0.1  whole -16.8              whole -16.8              [120, 0, 0, 0]
    static echo at 30, 13 dB               3  0.3  whole -15.6              whole -15.6              [120, 0, 0, 0]
    static echo at 30, 13 dB               3  0.6  whole -15.6              whole -15.6              [120, 0, 0, 0]
    static echo at 85, 13 dB               3  0.1  whole -9.8               whole -9.8               [120, 0, 0, 0]
    static echo at 85, 13 dB               3  0.3  whole -9.5               whole -9.5               [120, 0, 0, 0]
    static echo at 85, 13 dB               3  0.6  whole -9.5               whole -9.5               [120, 0, 0, 0]
    static path, 10 dB                     0  0.1  whole -14.4              whole -14.4              [120, 0, 0, 0]
    static path, 10 dB                     0  0.3  whole -12.6              whole -12.6              [120, 0, 0, 0]
    static path, 10 dB                     0  0.6  whole -12.6              whole -12.7              [119, 1, 0, 0]
    static path, 10 dB                     1  0.1  whole -14.5              whole -14.5              [120, 0, 0, 0]
    static path, 10 dB                     1  0.3  whole -12.6              whole -12.6              [120, 0, 0, 0]
    static path, 10 dB                     1  0.6  whole -13.0              whole -13.0              [117, 3, 0, 0]
    static path, 10 dB                     2  0.1  whole -14.4              whole -14.4              [120, 0, 0, 0]
    static path, 10 dB                     2  0.3  whole -12.5              whole -12.5              [120, 0, 0, 0]
    static path, 10 dB                     2  0.6  whole -12.9              whole -12.9              [119, 1, 0, 0]
    static path, 10 dB                     3  0.1  whole -14.3              whole -14.3              [120, 0, 0, 0]
    static path, 10 dB                     3  0.3  whole -12.6              whole -12.6              [120, 0, 0, 0]
    static path, 10 dB                     3  0.6  whole -12.9              whole -12.9              [120, 0, 0, 0]
    mode 1 TU6, 25 dB                      0  0.1  whole -15.2 worst -12.6  whole -16.5 worst -14.2  [779, 255, 40, 6]
    mode 1 TU6, 25 dB                      0  0.3  whole -16.0 worst -13.2  whole -17.3 worst -13.9  [884, 151, 45, 0]
    mode 1 TU6, 25 dB                      0  0.6  whole -12.0 worst -8.6   whole -12.5 worst -8.8   [808, 213, 59, 0]
    mode 1 TU6, 25 dB                      1  0.1  whole -15.1 worst -12.2  whole -16.2 worst -14.3  [827, 205, 45, 3]
    mode 1 TU6, 25 dB                      1  0.3  whole -15.6 worst -12.8  whole -16.8 worst -13.7  [916, 137, 27, 0]
    mode 1 TU6, 25 dB                      1  0.6  whole -14.7 worst -12.2  whole -15.6 worst -12.8  [834, 215, 31, 0]
    mode 1 TU6, 25 dB                      2  0.1  whole -14.2 worst -12.0  whole -15.4 worst -13.0  [838, 215, 27, 0]
    mode 1 TU6, 25 dB                      2  0.3  whole -15.0 worst -12.1  whole -17.0 worst -14.5  [751, 253, 65, 11]
    mode 1 TU6, 25 dB                      2  0.6  whole -12.1 worst -9.1   whole -12.9 worst -9.7   [762, 251, 67, 0]
    mode 1 TU6, 25 dB                      3  0.1  whole -13.4 worst -12.0  whole -15.6 worst -14.2  [577, 392, 93, 18]
    mode 1 TU6, 25 dB                      3  0.3  whole -13.4 worst -11.0  whole -16.0 worst -13.8  [634, 348, 98, 0]
    mode 1 TU6, 25 dB                      3  0.6  whole -11.2 worst -9.0   whole -12.6 worst -10.0  [599, 344, 114, 23]
    mode 1 TU6, 10 dB                      0  0.1  whole -11.8 worst -8.1   whole -12.5 worst -8.2   [881, 199, 0, 0]
    mode 1 TU6, 10 dB                      0  0.3  whole -12.0 worst -9.5   whole -12.6 worst -10.1  [913, 161, 6, 0]
    mode 1 TU6, 10 dB                      0  0.6  whole -10.4 worst -8.8   whole -11.1 worst -9.6   [741, 339, 0, 0]
    mode 1 TU6, 10 dB                      1  0.1  whole -12.0 worst -9.4   whole -12.8 worst -9.5   [856, 208, 16, 0]
    mode 1 TU6, 10 dB                      1  0.3  whole -10.7 worst -8.4   whole -11.3 worst -8.5   [901, 178, 1, 0]
    mode 1 TU6, 10 dB                      1  0.6  whole -9.8 worst -8.3    whole -10.5 worst -9.0   [678, 390, 12, 0]
    mode 1 TU6, 10 dB                      2  0.1  whole -11.3 worst -8.4   whole -12.2 worst -8.4   [822, 244, 14, 0]
    mode 1 TU6, 10 dB                      2  0.3  whole -10.9 worst -9.4   whole -11.6 worst -9.7   [865, 197, 18, 0]
    mode 1 TU6, 10 dB                      2  0.6  whole -9.8 worst -7.9    whole -10.5 worst -7.9   [796, 273, 11, 0]
    mode 1 TU6, 10 dB                      3  0.1  whole -10.7 worst -8.8   whole -11.7 worst -9.2   [767, 292, 21, 0]
    mode 1 TU6, 10 dB                      3  0.3  whole -11.1 worst -9.7   whole -12.4 worst -10.0  [672, 390, 18, 0]
    mode 1 TU6, 10 dB                      3  0.6  whole -10.1 worst -7.8   whole -11.0 worst -8.7   [647, 404, 29, 0]
    mode 1 static echo beside 80 Hz        0  0.1  whole -18.4              whole -18.4              [120, 0, 0, 0]
    mode 1 static echo beside 80 Hz        0  0.3  whole -20.6              whole -20.6              [120, 0, 0, 0]
    mode 1 static echo beside 80 Hz        0  0.6  whole -21.2              whole -21.2              [120, 0, 0, 0]
    mode 1 static echo beside 80 Hz        1  0.1  whole -18.5              whole -18.5              [120, 0, 0, 0]
    mode 1 static echo beside 80 Hz        1  0.3  whole -20.6              whole -20.6              [120, 0, 0, 0]
    mode 1 static echo beside 80 Hz        1  0.6  whole -21.0              whole -21.0              [120, 0, 0, 0]
    mode 1 static echo beside 80 Hz        2  0.1  whole -17.9              whole -17.9              [120, 0, 0, 0]
    mode 1 static echo beside 80 Hz        2  0.3  whole -19.9              whole -19.9              [120, 0, 0, 0]
    mode 1 static echo beside 80 Hz        2  0.6  whole -20.5              whole -20.5              [120, 0, 0, 0]
    mode 1 static echo beside 80 Hz        3  0.1  whole -17.0              whole -17.0              [120, 0, 0, 0]
    mode 1 static echo beside 80 Hz        3  0.3  whole -19.1              whole -19.1              [120, 0, 0, 0]
    mode 1 static echo beside 80 Hz        3  0.6  whole -19.6              whole -19.6              [120, 0, 0, 0]
    mode 1 one path +80 Hz                 0  0.1  whole -28.9 acquired 29  whole -28.9 acquired 29  [74, 6, 0, 0]
    mode 1 one path +80 Hz                 0  0.3  whole -27.9 acquired 11  whole -27.9 acquired 7   [80, 0, 0, 0]
    mode 1 one path +80 Hz                 0  0.6  whole -27.9 acquired 11  whole -27.9 acquired 7   [80, 0, 0, 0]
    mode 1 one path +80 Hz                 1  0.1  whole -28.8 acquired 30  whole -28.8 acquired 30  [73, 7, 0, 0]
    mode 1 one path +80 Hz                 1  0.3  whole -27.7 acquired 11  whole -27.7 acquired 7   [80, 0, 0, 0]
    mode 1 one path +80 Hz                 1  0.6  whole -27.4 acquired 11  whole -27.4 acquired 8   [80, 0, 0, 0]
    mode 1 one path +80 Hz                 2  0.1  whole -28.7 acquired 30  whole -28.7 acquired 30  [73, 7, 0, 0]
    mode 1 one path +80 Hz                 2  0.3  whole -27.5 acquired 11  whole -27.5 acquired 10  [80, 0, 0, 0]
    mode 1 one path +80 Hz                 2  0.6  whole -28.1 acquired 11  whole -28.1 acquired 8   [80, 0, 0, 0]
    mode 1 one path +80 Hz                 3  0.1  whole -28.9 acquired 35  whole -28.9 acquired 35  [70, 10, 0, 0]
    mode 1 one path +80 Hz                 3  0.3  whole -27.3 acquired 11  whole -27.3 acquired 5   [80, 0, 0, 0]
    mode 1 one path +80 Hz                 3  0.6  whole -27.6 acquired 11  whole -27.6 acquired 6   [80, 0, 0, 0]
    mode 2 TU6, 25 dB                      0  0.1  whole -9.1 worst -7.7    whole -17.1 worst -15.3  [5, 354, 420, 301]
    mode 2 TU6, 25 dB                      0  0.3  whole -9.7 worst -7.7    whole -17.3 worst -15.2  [24, 331, 469, 256]
    mode 2 TU6, 25 dB                      0  0.6  whole -7.7 worst -6.2    whole -14.7 worst -12.8  [7, 152, 435, 486]
    mode 2 TU6, 25 dB                      1  0.1  whole -9.1 worst -7.7    whole -17.4 worst -15.9  [25, 339, 393, 323]
    mode 2 TU6, 25 dB                      1  0.3  whole -9.4 worst -7.5    whole -17.5 worst -15.9  [15, 279, 445, 341]
    mode 2 TU6, 25 dB                      1  0.6  whole -8.0 worst -6.6    whole -14.7 worst -12.7  [1, 177, 445, 457]
    mode 2 TU6, 25 dB                      2  0.1  whole -8.5 worst -7.2    whole -17.0 worst -15.6  [2, 246, 454, 378]
    mode 2 TU6, 25 dB                      2  0.3  whole -8.8 worst -7.3    whole -17.7 worst -16.3  [5, 229, 516, 330]
    mode 2 TU6, 25 dB                      2  0.6  whole -7.5 worst -5.8    whole -14.1 worst -11.7  [1, 139, 443, 497]
    mode 2 TU6, 25 dB                      3  0.1  whole -8.5 worst -7.6    whole -17.0 worst -15.9  [0, 230, 455, 395]
    mode 2 TU6, 25 dB                      3  0.3  whole -7.6 worst -6.5    whole -17.8 worst -15.9  [1, 154, 446, 479]
    mode 2 TU6, 25 dB                      3  0.6  whole -6.2 worst -4.8    whole -13.6 worst -11.5  [2, 74, 261, 743]
    mode 2 TU6, 10 dB                      0  0.1  whole -8.2 worst -7.0    whole -12.4 worst -10.6  [136, 512, 333, 99]
    mode 2 TU6, 10 dB                      0  0.3  whole -7.9 worst -7.0    whole -12.5 worst -10.4  [44, 576, 378, 82]
    mode 2 TU6, 10 dB                      0  0.6  whole -7.2 worst -6.0    whole -11.0 worst -9.7   [35, 433, 486, 126]
    mode 2 TU6, 10 dB                      1  0.1  whole -7.9 worst -6.4    whole -12.2 worst -9.3   [108, 578, 291, 103]
    mode 2 TU6, 10 dB                      1  0.3  whole -8.0 worst -6.4    whole -12.3 worst -9.6   [71, 609, 330, 70]
    mode 2 TU6, 10 dB                      1  0.6  whole -6.5 worst -5.5    whole -10.7 worst -9.1   [11, 370, 461, 238]
    mode 2 TU6, 10 dB                      2  0.1  whole -7.2 worst -6.4    whole -13.2 worst -11.7  [24, 435, 402, 219]
    mode 2 TU6, 10 dB                      2  0.3  whole -7.3 worst -6.4    whole -11.6 worst -9.8   [35, 604, 366, 75]
    mode 2 TU6, 10 dB                      2  0.6  whole -6.7 worst -5.4    whole -10.6 worst -9.2   [24, 360, 540, 156]
    mode 2 TU6, 10 dB                      3  0.1  whole -7.3 worst -6.1    whole -11.9 worst -9.9   [78, 553, 339, 110]
    mode 2 TU6, 10 dB                      3  0.3  whole -7.0 worst -6.2    whole -12.1 worst -10.5  [15, 450, 480, 135]
    mode 2 TU6, 10 dB                      3  0.6  whole -6.5 worst -5.4    whole -11.0 worst -9.6   [16, 375, 539, 150]
    mode 2 static echo beside 80 Hz        0  0.1  whole -13.7              whole -13.7              [120, 0, 0, 0]
    mode 2 static echo beside 80 Hz        0  0.3  whole -13.7              whole -13.7              [120, 0, 0, 0]
    mode 2 static echo beside 80 Hz        0  0.6  whole -13.6              whole -13.6              [120, 0, 0, 0]
    mode 2 static echo beside 80 Hz        1  0.1  whole -13.5              whole -13.5              [120, 0, 0, 0]
    mode 2 static echo beside 80 Hz        1  0.3  whole -13.5              whole -13.5              [120, 0, 0, 0]
    mode 2 static echo beside 80 Hz        1  0.6  whole -13.4              whole -13.4              [120, 0, 0, 0]
    mode 2 static echo beside 80 Hz        2  0.1  whole -13.1              whole -13.1              [120, 0, 0, 0]
    mode 2 static echo beside 80 Hz        2  0.3  whole -12.8              whole -12.8              [120, 0, 0, 0]
    mode 2 static echo beside 80 Hz        2  0.6  whole -12.8              whole -12.8              [120, 0, 0, 0]
    mode 2 static echo beside 80 Hz        3  0.1  whole -12.3              whole -12.3              [118, 2, 0, 0]
    mode 2 static echo beside 80 Hz        3  0.3  whole -11.7              whole -11.7              [120, 0, 0, 0]
    mode 2 static echo beside 80 Hz        3  0.6  whole -11.6              whole -11.6              [120, 0, 0, 0]
    mode 2 one path +80 Hz                 0  0.1  whole -26.6 acquired 51  whole -26.6 acquired 51  [55, 18, 7, 0]
    mode 2 one path +80 Hz                 0  0.3  whole -27.8 acquired 14  whole -27.8 acquired 5   [80, 0, 0, 0]
    mode 2 one path +80 Hz                 0  0.6  whole -27.7 acquired 14  whole -27.7 acquired 5   [80, 0, 0, 0]
    mode 2 one path +80 Hz                 1  0.1  whole -26.1 acquired 54  whole -26.1 acquired 54  [54, 18, 8, 0]
    mode 2 one path +80 Hz                 1  0.3  whole -27.7 acquired 14  whole -27.7 acquired 5   [80, 0, 0, 0]
    mode 2 one path +80 Hz                 1  0.6  whole -27.7 acquired 14  whole -27.7 acquired 5   [80, 0, 0, 0]
    mode 2 one path +80 Hz                 2  0.1  whole -25.5 acquired 55  whole -25.5 acquired 55  [52, 18, 10, 0]
    mode 2 one path +80 Hz                 2  0.3  whole -27.7 acquired 14  whole -27.7 acquired 5   [80, 0, 0, 0]
    mode 2 one path +80 Hz                 2  0.6  whole -27.7 acquired 14  whole -27.7 acquired 5   [80, 0, 0, 0]
    mode 2 one path +80 Hz                 3  0.1  whole -23.4 acquired 63  whole -23.4 acquired 63  [45, 21, 11, 3]
    mode 2 one path +80 Hz                 3  0.3  whole -27.7 acquired 15  whole -27.7 acquired 8   [80, 0, 0, 0]
    mode 2 one path +80 Hz                 3  0.6  whole -27.7 acquired 15  whole -27.7 acquired 8   [80, 0, 0, 0]
    lowest stored rate, real part: 0.377
