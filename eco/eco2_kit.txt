# eco2_kit.txt : the cells of one spare group of release 1.2
# (spare plan, doc/eco2.rst section 2)
#
# type     master                 count  inputs tied to
inv        INVx1_ASAP7_75t_L      5      lo
nand2      NAND2x1_ASAP7_75t_L    7      lo
nor2       NOR2x1_ASAP7_75t_L     5      hi
aoi21      AOI21x1_ASAP7_75t_L    3      hi
oai21      OAI21x1_ASAP7_75t_L    4      lo
aoi22      AOI22x1_ASAP7_75t_L    1      lo
oai22      OAI22x1_ASAP7_75t_L    1      hi
xor2       XOR2x2_ASAP7_75t_L     2      lo
xnor2      XNOR2x2_ASAP7_75t_L    2      lo
buf        BUFx2_ASAP7_75t_L      1      lo
hb1        HB1xp67_ASAP7_75t_L    1      lo
hb4        HB4xp67_ASAP7_75t_L    1      lo
sdfh       SDFHx1_ASAP7_75t_L     1      lo
tielo      TIELOx1_ASAP7_75t_L    1      -
tiehi      TIEHIx1_ASAP7_75t_L    1      -
