include = "signoff/iwe.limits.toml"
design = "design.json"

[files]
synth = "build/iwe/1_2_yosys.v"
odb = "build/iwe/6_final.odb"
gds = "build/iwe/6_final.gds"

# Release 1.4 is a functional ECO on release 1.3's final database, which make base rebuilds from
# release 1.3's commit.
[frozen]
start = "build/base/iwe/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "_116242_", "_116243_", "_116244_", "_116246_", "_116247_", "_116248_", "_116251_", "_116257_",
    "_116259_", "_116261_", "_116262_", "_116264_", "_116266_", "_116267_", "_116271_", "_116272_",
    "_116274_", "_116275_", "_116276_", "_116277_", "_116278_", "_116279_", "_116280_", "_116283_",
    "_116287_", "_116290_", "_116291_", "_116294_", "_116296_", "_116297_", "_116300_", "_116301_",
    "_116303_", "_116304_", "_116305_", "_116306_", "_116309_", "_116312_", "_116313_", "_116315_",
    "_116316_", "_116317_", "_116318_", "_116319_", "_116321_", "_116323_", "_116326_", "_116327_",
    "_116329_", "_116330_", "_116332_", "_116333_", "_116337_", "_116338_", "_116341_", "_116342_",
    "_116349_", "_116350_", "_116351_", "_116352_", "_116353_", "_116354_", "_116355_", "_116356_",
    "_116358_", "_116359_", "_116362_", "_116363_", "_116365_", "_116366_", "_116369_", "_116370_",
    "_116373_", "_116374_", "_116375_", "_116376_", "_116377_", "_116378_", "_129842_", "_129846_",
    "_129847_", "_129859_", "_129860_", "_129861_", "_129862_", "_130057_", "_131573_", "_131574_",
    "_142364_", "_142368_", "_142369_", "_151833_", "place12053", "place12517", "place12518",
    "place12519", "place12520", "place13879", "place13907", "place13908", "place13909",
    "place13910", "place13911", "place13912", "place13913", "place13914", "place13915",
    "place13916", "place13917", "place13918", "place14945", "place14946", "place14947",
    "place14948", "place14949", "place14950", "place14951", "place14952", "place14953",
    "place14954", "place14955", "place14956", "place14957", "place14958", "place14959",
    "place14960", "place14961", "place14962", "place14963", "place16132", "place16133",
    "place16134", "place16135", "place16136", "place16137", "place16138", "place16139"
]
reason = "the 137 cells of the old logic of the 60 register inputs that the patch rebuilt, left without loads and removed, as make patch lists them in build/iwe/patch/removed.txt"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# macros, with the project's own simulation models
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into 16 chains after global placement"

# input bits that no field reads
[[allow]]
what = "unread_input"
names = ["rx_data[104]", "rx_data[105]", "rx_data[106]", "rx_data[107]", "rx_data[108]", "rx_data[109]", "rx_data[110]", "rx_data[111]", "rx_data[112]", "rx_data[113]", "rx_data[114]", "rx_data[115]", "rx_data[116]", "rx_data[117]", "rx_data[118]", "rx_data[119]", "rx_data[120]", "rx_data[121]", "rx_data[122]", "rx_data[123]", "rx_data[124]", "rx_data[125]", "rx_data[126]", "rx_data[127]"]
reason = "bits [127:104] of a receive event's first beat are reserved, and reserved input fields are ignored"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the registers take only bits [2:0] and [8] of a write, QP_CONFIG's MTU code and enable, and a write-to-clear register ignores the value"

# output bits that the interface holds at 0
[[allow]]
what = "constant_output"
names = ["host_req_data[74]", "host_req_data[75]", "host_req_data[76]", "host_req_data[77]", "host_req_data[78]", "host_req_data[79]", "host_req_data[80]", "host_req_data[81]", "host_req_data[82]", "host_req_data[83]", "host_req_data[84]", "host_req_data[85]", "host_req_data[86]", "host_req_data[87]", "host_req_data[88]", "host_req_data[89]", "host_req_data[90]", "host_req_data[91]", "host_req_data[92]", "host_req_data[93]", "host_req_data[94]", "host_req_data[95]", "host_req_data[96]", "host_req_data[97]", "host_req_data[98]", "host_req_data[99]", "host_req_data[100]", "host_req_data[101]", "host_req_data[102]", "host_req_data[103]", "host_req_data[104]", "host_req_data[105]", "host_req_data[106]", "host_req_data[107]", "host_req_data[108]", "host_req_data[109]", "host_req_data[110]", "host_req_data[111]", "host_req_data[112]", "host_req_data[113]", "host_req_data[114]", "host_req_data[115]", "host_req_data[116]", "host_req_data[117]", "host_req_data[118]", "host_req_data[119]", "host_req_data[120]", "host_req_data[121]", "host_req_data[122]", "host_req_data[123]", "host_req_data[124]", "host_req_data[125]", "host_req_data[126]", "host_req_data[127]"]
reason = "a host read request's bits [127:74] are 0, since its length field ends at bit 73"

[[allow]]
what = "constant_output"
names = ["tx_side[15]", "tx_side[21]", "tx_side[22]", "tx_side[23]", "tx_side[56]", "tx_side[57]", "tx_side[58]", "tx_side[59]", "tx_side[60]", "tx_side[61]", "tx_side[62]", "tx_side[63]"]
reason = "reserved bits of tx_side, which the interface gives as 0"

[[allow]]
what = "constant_output"
names = ["tx_side[18]", "tx_side[48]", "tx_side[50]", "tx_side[51]", "tx_side[52]", "tx_side[55]"]
reason = "bit 2 of the kind (1 to 3) and the syndrome bits that are 0 in both of its values, 0x00 and 0x62"

# crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "asynchronous resets, released through two-flop reset synchronizers in each clock that they reset"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester holds both resets still while it shifts"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request$*", "u_regs.acknowledge$*"]
reason = "four-phase handshake of the APB bridge, each level through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.request_write*", "u_apb_bridge.request_address*", "u_apb_bridge.request_data*"]
reason = "held while request is high and taken by the core only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.response_data*", "u_regs.response_error*"]
reason = "held while acknowledge is high and taken by the bridge only after the synchronized acknowledge"

# The chip's bumps on a 40 um grid centred on the outline, VDD and VSS in a checkerboard, each
# feeding every M7 strap of its net along the length under its 12 um pad, with a point every
# 0.5 um (generated by flow/bump_sources.py from the floorplan's grid).
[power]
sources.VDD = [
    ["M7", 21.888, 27.440],
    ["M7", 21.888, 27.940],
    ["M7", 21.888, 28.440],
    ["M7", 21.888, 28.940],
    ["M7", 21.888, 29.440],
    ["M7", 21.888, 29.940],
    ["M7", 21.888, 30.440],
    ["M7", 21.888, 30.940],
    ["M7", 21.888, 31.440],
    ["M7", 21.888, 31.940],
    ["M7", 21.888, 32.440],
    ["M7", 21.888, 32.940],
    ["M7", 21.888, 33.440],
    ["M7", 21.888, 33.940],
    ["M7", 21.888, 34.440],
    ["M7", 21.888, 34.940],
    ["M7", 21.888, 35.440],
    ["M7", 21.888, 35.940],
    ["M7", 21.888, 36.440],
    ["M7", 21.888, 36.940],
    ["M7", 21.888, 37.440],
    ["M7", 21.888, 37.940],
    ["M7", 21.888, 38.440],
    ["M7", 21.888, 38.940],
    ["M7", 21.888, 39.440],
    ["M7", 21.888, 107.440],
    ["M7", 21.888, 107.940],
    ["M7", 21.888, 108.440],
    ["M7", 21.888, 108.940],
    ["M7", 21.888, 109.440],
    ["M7", 21.888, 109.940],
    ["M7", 21.888, 110.440],
    ["M7", 21.888, 110.940],
    ["M7", 21.888, 111.440],
    ["M7", 21.888, 111.940],
    ["M7", 21.888, 112.440],
    ["M7", 21.888, 112.940],
    ["M7", 21.888, 113.440],
    ["M7", 21.888, 113.940],
    ["M7", 21.888, 114.440],
    ["M7", 21.888, 114.940],
    ["M7", 21.888, 115.440],
    ["M7", 21.888, 115.940],
    ["M7", 21.888, 116.440],
    ["M7", 21.888, 116.940],
    ["M7", 21.888, 117.440],
    ["M7", 21.888, 117.940],
    ["M7", 21.888, 118.440],
    ["M7", 21.888, 118.940],
    ["M7", 21.888, 119.440],
    ["M7", 28.555, 27.440],
    ["M7", 28.555, 27.940],
    ["M7", 28.555, 28.440],
    ["M7", 28.555, 28.940],
    ["M7", 28.555, 29.440],
    ["M7", 28.555, 29.940],
    ["M7", 28.555, 30.440],
    ["M7", 28.555, 30.940],
    ["M7", 28.555, 31.440],
    ["M7", 28.555, 31.940],
    ["M7", 28.555, 32.440],
    ["M7", 28.555, 32.940],
    ["M7", 28.555, 33.440],
    ["M7", 28.555, 33.940],
    ["M7", 28.555, 34.440],
    ["M7", 28.555, 34.940],
    ["M7", 28.555, 35.440],
    ["M7", 28.555, 35.940],
    ["M7", 28.555, 36.440],
    ["M7", 28.555, 36.940],
    ["M7", 28.555, 37.440],
    ["M7", 28.555, 37.940],
    ["M7", 28.555, 38.440],
    ["M7", 28.555, 38.940],
    ["M7", 28.555, 39.440],
    ["M7", 28.555, 107.440],
    ["M7", 28.555, 107.940],
    ["M7", 28.555, 108.440],
    ["M7", 28.555, 108.940],
    ["M7", 28.555, 109.440],
    ["M7", 28.555, 109.940],
    ["M7", 28.555, 110.440],
    ["M7", 28.555, 110.940],
    ["M7", 28.555, 111.440],
    ["M7", 28.555, 111.940],
    ["M7", 28.555, 112.440],
    ["M7", 28.555, 112.940],
    ["M7", 28.555, 113.440],
    ["M7", 28.555, 113.940],
    ["M7", 28.555, 114.440],
    ["M7", 28.555, 114.940],
    ["M7", 28.555, 115.440],
    ["M7", 28.555, 115.940],
    ["M7", 28.555, 116.440],
    ["M7", 28.555, 116.940],
    ["M7", 28.555, 117.440],
    ["M7", 28.555, 117.940],
    ["M7", 28.555, 118.440],
    ["M7", 28.555, 118.940],
    ["M7", 28.555, 119.440],
    ["M7", 61.890, 67.440],
    ["M7", 61.890, 67.940],
    ["M7", 61.890, 68.440],
    ["M7", 61.890, 68.940],
    ["M7", 61.890, 69.440],
    ["M7", 61.890, 69.940],
    ["M7", 61.890, 70.440],
    ["M7", 61.890, 70.940],
    ["M7", 61.890, 71.440],
    ["M7", 61.890, 71.940],
    ["M7", 61.890, 72.440],
    ["M7", 61.890, 72.940],
    ["M7", 61.890, 73.440],
    ["M7", 61.890, 73.940],
    ["M7", 61.890, 74.440],
    ["M7", 61.890, 74.940],
    ["M7", 61.890, 75.440],
    ["M7", 61.890, 75.940],
    ["M7", 61.890, 76.440],
    ["M7", 61.890, 76.940],
    ["M7", 61.890, 77.440],
    ["M7", 61.890, 77.940],
    ["M7", 61.890, 78.440],
    ["M7", 61.890, 78.940],
    ["M7", 61.890, 79.440],
    ["M7", 68.557, 67.440],
    ["M7", 68.557, 67.940],
    ["M7", 68.557, 68.440],
    ["M7", 68.557, 68.940],
    ["M7", 68.557, 69.440],
    ["M7", 68.557, 69.940],
    ["M7", 68.557, 70.440],
    ["M7", 68.557, 70.940],
    ["M7", 68.557, 71.440],
    ["M7", 68.557, 71.940],
    ["M7", 68.557, 72.440],
    ["M7", 68.557, 72.940],
    ["M7", 68.557, 73.440],
    ["M7", 68.557, 73.940],
    ["M7", 68.557, 74.440],
    ["M7", 68.557, 74.940],
    ["M7", 68.557, 75.440],
    ["M7", 68.557, 75.940],
    ["M7", 68.557, 76.440],
    ["M7", 68.557, 76.940],
    ["M7", 68.557, 77.440],
    ["M7", 68.557, 77.940],
    ["M7", 68.557, 78.440],
    ["M7", 68.557, 78.940],
    ["M7", 68.557, 79.440],
    ["M7", 101.892, 27.440],
    ["M7", 101.892, 27.940],
    ["M7", 101.892, 28.440],
    ["M7", 101.892, 28.940],
    ["M7", 101.892, 29.440],
    ["M7", 101.892, 29.940],
    ["M7", 101.892, 30.440],
    ["M7", 101.892, 30.940],
    ["M7", 101.892, 31.440],
    ["M7", 101.892, 31.940],
    ["M7", 101.892, 32.440],
    ["M7", 101.892, 32.940],
    ["M7", 101.892, 33.440],
    ["M7", 101.892, 33.940],
    ["M7", 101.892, 34.440],
    ["M7", 101.892, 34.940],
    ["M7", 101.892, 35.440],
    ["M7", 101.892, 35.940],
    ["M7", 101.892, 36.440],
    ["M7", 101.892, 36.940],
    ["M7", 101.892, 37.440],
    ["M7", 101.892, 37.940],
    ["M7", 101.892, 38.440],
    ["M7", 101.892, 38.940],
    ["M7", 101.892, 39.440],
    ["M7", 101.892, 107.440],
    ["M7", 101.892, 107.940],
    ["M7", 101.892, 108.440],
    ["M7", 101.892, 108.940],
    ["M7", 101.892, 109.440],
    ["M7", 101.892, 109.940],
    ["M7", 101.892, 110.440],
    ["M7", 101.892, 110.940],
    ["M7", 101.892, 111.440],
    ["M7", 101.892, 111.940],
    ["M7", 101.892, 112.440],
    ["M7", 101.892, 112.940],
    ["M7", 101.892, 113.440],
    ["M7", 101.892, 113.940],
    ["M7", 101.892, 114.440],
    ["M7", 101.892, 114.940],
    ["M7", 101.892, 115.440],
    ["M7", 101.892, 115.940],
    ["M7", 101.892, 116.440],
    ["M7", 101.892, 116.940],
    ["M7", 101.892, 117.440],
    ["M7", 101.892, 117.940],
    ["M7", 101.892, 118.440],
    ["M7", 101.892, 118.940],
    ["M7", 101.892, 119.440],
    ["M7", 108.559, 27.440],
    ["M7", 108.559, 27.940],
    ["M7", 108.559, 28.440],
    ["M7", 108.559, 28.940],
    ["M7", 108.559, 29.440],
    ["M7", 108.559, 29.940],
    ["M7", 108.559, 30.440],
    ["M7", 108.559, 30.940],
    ["M7", 108.559, 31.440],
    ["M7", 108.559, 31.940],
    ["M7", 108.559, 32.440],
    ["M7", 108.559, 32.940],
    ["M7", 108.559, 33.440],
    ["M7", 108.559, 33.940],
    ["M7", 108.559, 34.440],
    ["M7", 108.559, 34.940],
    ["M7", 108.559, 35.440],
    ["M7", 108.559, 35.940],
    ["M7", 108.559, 36.440],
    ["M7", 108.559, 36.940],
    ["M7", 108.559, 37.440],
    ["M7", 108.559, 37.940],
    ["M7", 108.559, 38.440],
    ["M7", 108.559, 38.940],
    ["M7", 108.559, 39.440],
    ["M7", 108.559, 107.440],
    ["M7", 108.559, 107.940],
    ["M7", 108.559, 108.440],
    ["M7", 108.559, 108.940],
    ["M7", 108.559, 109.440],
    ["M7", 108.559, 109.940],
    ["M7", 108.559, 110.440],
    ["M7", 108.559, 110.940],
    ["M7", 108.559, 111.440],
    ["M7", 108.559, 111.940],
    ["M7", 108.559, 112.440],
    ["M7", 108.559, 112.940],
    ["M7", 108.559, 113.440],
    ["M7", 108.559, 113.940],
    ["M7", 108.559, 114.440],
    ["M7", 108.559, 114.940],
    ["M7", 108.559, 115.440],
    ["M7", 108.559, 115.940],
    ["M7", 108.559, 116.440],
    ["M7", 108.559, 116.940],
    ["M7", 108.559, 117.440],
    ["M7", 108.559, 117.940],
    ["M7", 108.559, 118.440],
    ["M7", 108.559, 118.940],
    ["M7", 108.559, 119.440],
    ["M7", 141.894, 67.440],
    ["M7", 141.894, 67.940],
    ["M7", 141.894, 68.440],
    ["M7", 141.894, 68.940],
    ["M7", 141.894, 69.440],
    ["M7", 141.894, 69.940],
    ["M7", 141.894, 70.440],
    ["M7", 141.894, 70.940],
    ["M7", 141.894, 71.440],
    ["M7", 141.894, 71.940],
    ["M7", 141.894, 72.440],
    ["M7", 141.894, 72.940],
    ["M7", 141.894, 73.440],
    ["M7", 141.894, 73.940],
    ["M7", 141.894, 74.440],
    ["M7", 141.894, 74.940],
    ["M7", 141.894, 75.440],
    ["M7", 141.894, 75.940],
    ["M7", 141.894, 76.440],
    ["M7", 141.894, 76.940],
    ["M7", 141.894, 77.440],
    ["M7", 141.894, 77.940],
    ["M7", 141.894, 78.440],
    ["M7", 141.894, 78.940],
    ["M7", 141.894, 79.440],
    ["M7", 148.561, 67.440],
    ["M7", 148.561, 67.940],
    ["M7", 148.561, 68.440],
    ["M7", 148.561, 68.940],
    ["M7", 148.561, 69.440],
    ["M7", 148.561, 69.940],
    ["M7", 148.561, 70.440],
    ["M7", 148.561, 70.940],
    ["M7", 148.561, 71.440],
    ["M7", 148.561, 71.940],
    ["M7", 148.561, 72.440],
    ["M7", 148.561, 72.940],
    ["M7", 148.561, 73.440],
    ["M7", 148.561, 73.940],
    ["M7", 148.561, 74.440],
    ["M7", 148.561, 74.940],
    ["M7", 148.561, 75.440],
    ["M7", 148.561, 75.940],
    ["M7", 148.561, 76.440],
    ["M7", 148.561, 76.940],
    ["M7", 148.561, 77.440],
    ["M7", 148.561, 77.940],
    ["M7", 148.561, 78.440],
    ["M7", 148.561, 78.940],
    ["M7", 148.561, 79.440],
    ["M7", 181.896, 27.440],
    ["M7", 181.896, 27.940],
    ["M7", 181.896, 28.440],
    ["M7", 181.896, 28.940],
    ["M7", 181.896, 29.440],
    ["M7", 181.896, 29.940],
    ["M7", 181.896, 30.440],
    ["M7", 181.896, 30.940],
    ["M7", 181.896, 31.440],
    ["M7", 181.896, 31.940],
    ["M7", 181.896, 32.440],
    ["M7", 181.896, 32.940],
    ["M7", 181.896, 33.440],
    ["M7", 181.896, 33.940],
    ["M7", 181.896, 34.440],
    ["M7", 181.896, 34.940],
    ["M7", 181.896, 35.440],
    ["M7", 181.896, 35.940],
    ["M7", 181.896, 36.440],
    ["M7", 181.896, 36.940],
    ["M7", 181.896, 37.440],
    ["M7", 181.896, 37.940],
    ["M7", 181.896, 38.440],
    ["M7", 181.896, 38.940],
    ["M7", 181.896, 39.440],
    ["M7", 181.896, 107.440],
    ["M7", 181.896, 107.940],
    ["M7", 181.896, 108.440],
    ["M7", 181.896, 108.940],
    ["M7", 181.896, 109.440],
    ["M7", 181.896, 109.940],
    ["M7", 181.896, 110.440],
    ["M7", 181.896, 110.940],
    ["M7", 181.896, 111.440],
    ["M7", 181.896, 111.940],
    ["M7", 181.896, 112.440],
    ["M7", 181.896, 112.940],
    ["M7", 181.896, 113.440],
    ["M7", 181.896, 113.940],
    ["M7", 181.896, 114.440],
    ["M7", 181.896, 114.940],
    ["M7", 181.896, 115.440],
    ["M7", 181.896, 115.940],
    ["M7", 181.896, 116.440],
    ["M7", 181.896, 116.940],
    ["M7", 181.896, 117.440],
    ["M7", 181.896, 117.940],
    ["M7", 181.896, 118.440],
    ["M7", 181.896, 118.940],
    ["M7", 181.896, 119.440],
    ["M7", 188.563, 27.440],
    ["M7", 188.563, 27.940],
    ["M7", 188.563, 28.440],
    ["M7", 188.563, 28.940],
    ["M7", 188.563, 29.440],
    ["M7", 188.563, 29.940],
    ["M7", 188.563, 30.440],
    ["M7", 188.563, 30.940],
    ["M7", 188.563, 31.440],
    ["M7", 188.563, 31.940],
    ["M7", 188.563, 32.440],
    ["M7", 188.563, 32.940],
    ["M7", 188.563, 33.440],
    ["M7", 188.563, 33.940],
    ["M7", 188.563, 34.440],
    ["M7", 188.563, 34.940],
    ["M7", 188.563, 35.440],
    ["M7", 188.563, 35.940],
    ["M7", 188.563, 36.440],
    ["M7", 188.563, 36.940],
    ["M7", 188.563, 37.440],
    ["M7", 188.563, 37.940],
    ["M7", 188.563, 38.440],
    ["M7", 188.563, 38.940],
    ["M7", 188.563, 39.440],
    ["M7", 188.563, 107.440],
    ["M7", 188.563, 107.940],
    ["M7", 188.563, 108.440],
    ["M7", 188.563, 108.940],
    ["M7", 188.563, 109.440],
    ["M7", 188.563, 109.940],
    ["M7", 188.563, 110.440],
    ["M7", 188.563, 110.940],
    ["M7", 188.563, 111.440],
    ["M7", 188.563, 111.940],
    ["M7", 188.563, 112.440],
    ["M7", 188.563, 112.940],
    ["M7", 188.563, 113.440],
    ["M7", 188.563, 113.940],
    ["M7", 188.563, 114.440],
    ["M7", 188.563, 114.940],
    ["M7", 188.563, 115.440],
    ["M7", 188.563, 115.940],
    ["M7", 188.563, 116.440],
    ["M7", 188.563, 116.940],
    ["M7", 188.563, 117.440],
    ["M7", 188.563, 117.940],
    ["M7", 188.563, 118.440],
    ["M7", 188.563, 118.940],
    ["M7", 188.563, 119.440],
    ["M7", 221.898, 67.440],
    ["M7", 221.898, 67.940],
    ["M7", 221.898, 68.440],
    ["M7", 221.898, 68.940],
    ["M7", 221.898, 69.440],
    ["M7", 221.898, 69.940],
    ["M7", 221.898, 70.440],
    ["M7", 221.898, 70.940],
    ["M7", 221.898, 71.440],
    ["M7", 221.898, 71.940],
    ["M7", 221.898, 72.440],
    ["M7", 221.898, 72.940],
    ["M7", 221.898, 73.440],
    ["M7", 221.898, 73.940],
    ["M7", 221.898, 74.440],
    ["M7", 221.898, 74.940],
    ["M7", 221.898, 75.440],
    ["M7", 221.898, 75.940],
    ["M7", 221.898, 76.440],
    ["M7", 221.898, 76.940],
    ["M7", 221.898, 77.440],
    ["M7", 221.898, 77.940],
    ["M7", 221.898, 78.440],
    ["M7", 221.898, 78.940],
    ["M7", 221.898, 79.440],
    ["M7", 228.565, 67.440],
    ["M7", 228.565, 67.940],
    ["M7", 228.565, 68.440],
    ["M7", 228.565, 68.940],
    ["M7", 228.565, 69.440],
    ["M7", 228.565, 69.940],
    ["M7", 228.565, 70.440],
    ["M7", 228.565, 70.940],
    ["M7", 228.565, 71.440],
    ["M7", 228.565, 71.940],
    ["M7", 228.565, 72.440],
    ["M7", 228.565, 72.940],
    ["M7", 228.565, 73.440],
    ["M7", 228.565, 73.940],
    ["M7", 228.565, 74.440],
    ["M7", 228.565, 74.940],
    ["M7", 228.565, 75.440],
    ["M7", 228.565, 75.940],
    ["M7", 228.565, 76.440],
    ["M7", 228.565, 76.940],
    ["M7", 228.565, 77.440],
    ["M7", 228.565, 77.940],
    ["M7", 228.565, 78.440],
    ["M7", 228.565, 78.940],
    ["M7", 228.565, 79.440],
    ["M7", 261.900, 27.440],
    ["M7", 261.900, 27.940],
    ["M7", 261.900, 28.440],
    ["M7", 261.900, 28.940],
    ["M7", 261.900, 29.440],
    ["M7", 261.900, 29.940],
    ["M7", 261.900, 30.440],
    ["M7", 261.900, 30.940],
    ["M7", 261.900, 31.440],
    ["M7", 261.900, 31.940],
    ["M7", 261.900, 32.440],
    ["M7", 261.900, 32.940],
    ["M7", 261.900, 33.440],
    ["M7", 261.900, 33.940],
    ["M7", 261.900, 34.440],
    ["M7", 261.900, 34.940],
    ["M7", 261.900, 35.440],
    ["M7", 261.900, 35.940],
    ["M7", 261.900, 36.440],
    ["M7", 261.900, 36.940],
    ["M7", 261.900, 37.440],
    ["M7", 261.900, 37.940],
    ["M7", 261.900, 38.440],
    ["M7", 261.900, 38.940],
    ["M7", 261.900, 39.440],
    ["M7", 261.900, 107.440],
    ["M7", 261.900, 107.940],
    ["M7", 261.900, 108.440],
    ["M7", 261.900, 108.940],
    ["M7", 261.900, 109.440],
    ["M7", 261.900, 109.940],
    ["M7", 261.900, 110.440],
    ["M7", 261.900, 110.940],
    ["M7", 261.900, 111.440],
    ["M7", 261.900, 111.940],
    ["M7", 261.900, 112.440],
    ["M7", 261.900, 112.940],
    ["M7", 261.900, 113.440],
    ["M7", 261.900, 113.940],
    ["M7", 261.900, 114.440],
    ["M7", 261.900, 114.940],
    ["M7", 261.900, 115.440],
    ["M7", 261.900, 115.940],
    ["M7", 261.900, 116.440],
    ["M7", 261.900, 116.940],
    ["M7", 261.900, 117.440],
    ["M7", 261.900, 117.940],
    ["M7", 261.900, 118.440],
    ["M7", 261.900, 118.940],
    ["M7", 261.900, 119.440],
    ["M7", 268.567, 27.440],
    ["M7", 268.567, 27.940],
    ["M7", 268.567, 28.440],
    ["M7", 268.567, 28.940],
    ["M7", 268.567, 29.440],
    ["M7", 268.567, 29.940],
    ["M7", 268.567, 30.440],
    ["M7", 268.567, 30.940],
    ["M7", 268.567, 31.440],
    ["M7", 268.567, 31.940],
    ["M7", 268.567, 32.440],
    ["M7", 268.567, 32.940],
    ["M7", 268.567, 33.440],
    ["M7", 268.567, 33.940],
    ["M7", 268.567, 34.440],
    ["M7", 268.567, 34.940],
    ["M7", 268.567, 35.440],
    ["M7", 268.567, 35.940],
    ["M7", 268.567, 36.440],
    ["M7", 268.567, 36.940],
    ["M7", 268.567, 37.440],
    ["M7", 268.567, 37.940],
    ["M7", 268.567, 38.440],
    ["M7", 268.567, 38.940],
    ["M7", 268.567, 39.440],
    ["M7", 268.567, 107.440],
    ["M7", 268.567, 107.940],
    ["M7", 268.567, 108.440],
    ["M7", 268.567, 108.940],
    ["M7", 268.567, 109.440],
    ["M7", 268.567, 109.940],
    ["M7", 268.567, 110.440],
    ["M7", 268.567, 110.940],
    ["M7", 268.567, 111.440],
    ["M7", 268.567, 111.940],
    ["M7", 268.567, 112.440],
    ["M7", 268.567, 112.940],
    ["M7", 268.567, 113.440],
    ["M7", 268.567, 113.940],
    ["M7", 268.567, 114.440],
    ["M7", 268.567, 114.940],
    ["M7", 268.567, 115.440],
    ["M7", 268.567, 115.940],
    ["M7", 268.567, 116.440],
    ["M7", 268.567, 116.940],
    ["M7", 268.567, 117.440],
    ["M7", 268.567, 117.940],
    ["M7", 268.567, 118.440],
    ["M7", 268.567, 118.940],
    ["M7", 268.567, 119.440],
]
sources.VSS = [
    ["M7", 23.032, 67.440],
    ["M7", 23.032, 67.940],
    ["M7", 23.032, 68.440],
    ["M7", 23.032, 68.940],
    ["M7", 23.032, 69.440],
    ["M7", 23.032, 69.940],
    ["M7", 23.032, 70.440],
    ["M7", 23.032, 70.940],
    ["M7", 23.032, 71.440],
    ["M7", 23.032, 71.940],
    ["M7", 23.032, 72.440],
    ["M7", 23.032, 72.940],
    ["M7", 23.032, 73.440],
    ["M7", 23.032, 73.940],
    ["M7", 23.032, 74.440],
    ["M7", 23.032, 74.940],
    ["M7", 23.032, 75.440],
    ["M7", 23.032, 75.940],
    ["M7", 23.032, 76.440],
    ["M7", 23.032, 76.940],
    ["M7", 23.032, 77.440],
    ["M7", 23.032, 77.940],
    ["M7", 23.032, 78.440],
    ["M7", 23.032, 78.940],
    ["M7", 23.032, 79.440],
    ["M7", 29.699, 67.440],
    ["M7", 29.699, 67.940],
    ["M7", 29.699, 68.440],
    ["M7", 29.699, 68.940],
    ["M7", 29.699, 69.440],
    ["M7", 29.699, 69.940],
    ["M7", 29.699, 70.440],
    ["M7", 29.699, 70.940],
    ["M7", 29.699, 71.440],
    ["M7", 29.699, 71.940],
    ["M7", 29.699, 72.440],
    ["M7", 29.699, 72.940],
    ["M7", 29.699, 73.440],
    ["M7", 29.699, 73.940],
    ["M7", 29.699, 74.440],
    ["M7", 29.699, 74.940],
    ["M7", 29.699, 75.440],
    ["M7", 29.699, 75.940],
    ["M7", 29.699, 76.440],
    ["M7", 29.699, 76.940],
    ["M7", 29.699, 77.440],
    ["M7", 29.699, 77.940],
    ["M7", 29.699, 78.440],
    ["M7", 29.699, 78.940],
    ["M7", 29.699, 79.440],
    ["M7", 63.034, 27.440],
    ["M7", 63.034, 27.940],
    ["M7", 63.034, 28.440],
    ["M7", 63.034, 28.940],
    ["M7", 63.034, 29.440],
    ["M7", 63.034, 29.940],
    ["M7", 63.034, 30.440],
    ["M7", 63.034, 30.940],
    ["M7", 63.034, 31.440],
    ["M7", 63.034, 31.940],
    ["M7", 63.034, 32.440],
    ["M7", 63.034, 32.940],
    ["M7", 63.034, 33.440],
    ["M7", 63.034, 33.940],
    ["M7", 63.034, 34.440],
    ["M7", 63.034, 34.940],
    ["M7", 63.034, 35.440],
    ["M7", 63.034, 35.940],
    ["M7", 63.034, 36.440],
    ["M7", 63.034, 36.940],
    ["M7", 63.034, 37.440],
    ["M7", 63.034, 37.940],
    ["M7", 63.034, 38.440],
    ["M7", 63.034, 38.940],
    ["M7", 63.034, 39.440],
    ["M7", 63.034, 107.440],
    ["M7", 63.034, 107.940],
    ["M7", 63.034, 108.440],
    ["M7", 63.034, 108.940],
    ["M7", 63.034, 109.440],
    ["M7", 63.034, 109.940],
    ["M7", 63.034, 110.440],
    ["M7", 63.034, 110.940],
    ["M7", 63.034, 111.440],
    ["M7", 63.034, 111.940],
    ["M7", 63.034, 112.440],
    ["M7", 63.034, 112.940],
    ["M7", 63.034, 113.440],
    ["M7", 63.034, 113.940],
    ["M7", 63.034, 114.440],
    ["M7", 63.034, 114.940],
    ["M7", 63.034, 115.440],
    ["M7", 63.034, 115.940],
    ["M7", 63.034, 116.440],
    ["M7", 63.034, 116.940],
    ["M7", 63.034, 117.440],
    ["M7", 63.034, 117.940],
    ["M7", 63.034, 118.440],
    ["M7", 63.034, 118.940],
    ["M7", 63.034, 119.440],
    ["M7", 69.701, 27.440],
    ["M7", 69.701, 27.940],
    ["M7", 69.701, 28.440],
    ["M7", 69.701, 28.940],
    ["M7", 69.701, 29.440],
    ["M7", 69.701, 29.940],
    ["M7", 69.701, 30.440],
    ["M7", 69.701, 30.940],
    ["M7", 69.701, 31.440],
    ["M7", 69.701, 31.940],
    ["M7", 69.701, 32.440],
    ["M7", 69.701, 32.940],
    ["M7", 69.701, 33.440],
    ["M7", 69.701, 33.940],
    ["M7", 69.701, 34.440],
    ["M7", 69.701, 34.940],
    ["M7", 69.701, 35.440],
    ["M7", 69.701, 35.940],
    ["M7", 69.701, 36.440],
    ["M7", 69.701, 36.940],
    ["M7", 69.701, 37.440],
    ["M7", 69.701, 37.940],
    ["M7", 69.701, 38.440],
    ["M7", 69.701, 38.940],
    ["M7", 69.701, 39.440],
    ["M7", 69.701, 107.440],
    ["M7", 69.701, 107.940],
    ["M7", 69.701, 108.440],
    ["M7", 69.701, 108.940],
    ["M7", 69.701, 109.440],
    ["M7", 69.701, 109.940],
    ["M7", 69.701, 110.440],
    ["M7", 69.701, 110.940],
    ["M7", 69.701, 111.440],
    ["M7", 69.701, 111.940],
    ["M7", 69.701, 112.440],
    ["M7", 69.701, 112.940],
    ["M7", 69.701, 113.440],
    ["M7", 69.701, 113.940],
    ["M7", 69.701, 114.440],
    ["M7", 69.701, 114.940],
    ["M7", 69.701, 115.440],
    ["M7", 69.701, 115.940],
    ["M7", 69.701, 116.440],
    ["M7", 69.701, 116.940],
    ["M7", 69.701, 117.440],
    ["M7", 69.701, 117.940],
    ["M7", 69.701, 118.440],
    ["M7", 69.701, 118.940],
    ["M7", 69.701, 119.440],
    ["M7", 103.036, 67.440],
    ["M7", 103.036, 67.940],
    ["M7", 103.036, 68.440],
    ["M7", 103.036, 68.940],
    ["M7", 103.036, 69.440],
    ["M7", 103.036, 69.940],
    ["M7", 103.036, 70.440],
    ["M7", 103.036, 70.940],
    ["M7", 103.036, 71.440],
    ["M7", 103.036, 71.940],
    ["M7", 103.036, 72.440],
    ["M7", 103.036, 72.940],
    ["M7", 103.036, 73.440],
    ["M7", 103.036, 73.940],
    ["M7", 103.036, 74.440],
    ["M7", 103.036, 74.940],
    ["M7", 103.036, 75.440],
    ["M7", 103.036, 75.940],
    ["M7", 103.036, 76.440],
    ["M7", 103.036, 76.940],
    ["M7", 103.036, 77.440],
    ["M7", 103.036, 77.940],
    ["M7", 103.036, 78.440],
    ["M7", 103.036, 78.940],
    ["M7", 103.036, 79.440],
    ["M7", 109.703, 67.440],
    ["M7", 109.703, 67.940],
    ["M7", 109.703, 68.440],
    ["M7", 109.703, 68.940],
    ["M7", 109.703, 69.440],
    ["M7", 109.703, 69.940],
    ["M7", 109.703, 70.440],
    ["M7", 109.703, 70.940],
    ["M7", 109.703, 71.440],
    ["M7", 109.703, 71.940],
    ["M7", 109.703, 72.440],
    ["M7", 109.703, 72.940],
    ["M7", 109.703, 73.440],
    ["M7", 109.703, 73.940],
    ["M7", 109.703, 74.440],
    ["M7", 109.703, 74.940],
    ["M7", 109.703, 75.440],
    ["M7", 109.703, 75.940],
    ["M7", 109.703, 76.440],
    ["M7", 109.703, 76.940],
    ["M7", 109.703, 77.440],
    ["M7", 109.703, 77.940],
    ["M7", 109.703, 78.440],
    ["M7", 109.703, 78.940],
    ["M7", 109.703, 79.440],
    ["M7", 143.038, 27.440],
    ["M7", 143.038, 27.940],
    ["M7", 143.038, 28.440],
    ["M7", 143.038, 28.940],
    ["M7", 143.038, 29.440],
    ["M7", 143.038, 29.940],
    ["M7", 143.038, 30.440],
    ["M7", 143.038, 30.940],
    ["M7", 143.038, 31.440],
    ["M7", 143.038, 31.940],
    ["M7", 143.038, 32.440],
    ["M7", 143.038, 32.940],
    ["M7", 143.038, 33.440],
    ["M7", 143.038, 33.940],
    ["M7", 143.038, 34.440],
    ["M7", 143.038, 34.940],
    ["M7", 143.038, 35.440],
    ["M7", 143.038, 35.940],
    ["M7", 143.038, 36.440],
    ["M7", 143.038, 36.940],
    ["M7", 143.038, 37.440],
    ["M7", 143.038, 37.940],
    ["M7", 143.038, 38.440],
    ["M7", 143.038, 38.940],
    ["M7", 143.038, 39.440],
    ["M7", 143.038, 107.440],
    ["M7", 143.038, 107.940],
    ["M7", 143.038, 108.440],
    ["M7", 143.038, 108.940],
    ["M7", 143.038, 109.440],
    ["M7", 143.038, 109.940],
    ["M7", 143.038, 110.440],
    ["M7", 143.038, 110.940],
    ["M7", 143.038, 111.440],
    ["M7", 143.038, 111.940],
    ["M7", 143.038, 112.440],
    ["M7", 143.038, 112.940],
    ["M7", 143.038, 113.440],
    ["M7", 143.038, 113.940],
    ["M7", 143.038, 114.440],
    ["M7", 143.038, 114.940],
    ["M7", 143.038, 115.440],
    ["M7", 143.038, 115.940],
    ["M7", 143.038, 116.440],
    ["M7", 143.038, 116.940],
    ["M7", 143.038, 117.440],
    ["M7", 143.038, 117.940],
    ["M7", 143.038, 118.440],
    ["M7", 143.038, 118.940],
    ["M7", 143.038, 119.440],
    ["M7", 149.705, 27.440],
    ["M7", 149.705, 27.940],
    ["M7", 149.705, 28.440],
    ["M7", 149.705, 28.940],
    ["M7", 149.705, 29.440],
    ["M7", 149.705, 29.940],
    ["M7", 149.705, 30.440],
    ["M7", 149.705, 30.940],
    ["M7", 149.705, 31.440],
    ["M7", 149.705, 31.940],
    ["M7", 149.705, 32.440],
    ["M7", 149.705, 32.940],
    ["M7", 149.705, 33.440],
    ["M7", 149.705, 33.940],
    ["M7", 149.705, 34.440],
    ["M7", 149.705, 34.940],
    ["M7", 149.705, 35.440],
    ["M7", 149.705, 35.940],
    ["M7", 149.705, 36.440],
    ["M7", 149.705, 36.940],
    ["M7", 149.705, 37.440],
    ["M7", 149.705, 37.940],
    ["M7", 149.705, 38.440],
    ["M7", 149.705, 38.940],
    ["M7", 149.705, 39.440],
    ["M7", 149.705, 107.440],
    ["M7", 149.705, 107.940],
    ["M7", 149.705, 108.440],
    ["M7", 149.705, 108.940],
    ["M7", 149.705, 109.440],
    ["M7", 149.705, 109.940],
    ["M7", 149.705, 110.440],
    ["M7", 149.705, 110.940],
    ["M7", 149.705, 111.440],
    ["M7", 149.705, 111.940],
    ["M7", 149.705, 112.440],
    ["M7", 149.705, 112.940],
    ["M7", 149.705, 113.440],
    ["M7", 149.705, 113.940],
    ["M7", 149.705, 114.440],
    ["M7", 149.705, 114.940],
    ["M7", 149.705, 115.440],
    ["M7", 149.705, 115.940],
    ["M7", 149.705, 116.440],
    ["M7", 149.705, 116.940],
    ["M7", 149.705, 117.440],
    ["M7", 149.705, 117.940],
    ["M7", 149.705, 118.440],
    ["M7", 149.705, 118.940],
    ["M7", 149.705, 119.440],
    ["M7", 183.040, 67.440],
    ["M7", 183.040, 67.940],
    ["M7", 183.040, 68.440],
    ["M7", 183.040, 68.940],
    ["M7", 183.040, 69.440],
    ["M7", 183.040, 69.940],
    ["M7", 183.040, 70.440],
    ["M7", 183.040, 70.940],
    ["M7", 183.040, 71.440],
    ["M7", 183.040, 71.940],
    ["M7", 183.040, 72.440],
    ["M7", 183.040, 72.940],
    ["M7", 183.040, 73.440],
    ["M7", 183.040, 73.940],
    ["M7", 183.040, 74.440],
    ["M7", 183.040, 74.940],
    ["M7", 183.040, 75.440],
    ["M7", 183.040, 75.940],
    ["M7", 183.040, 76.440],
    ["M7", 183.040, 76.940],
    ["M7", 183.040, 77.440],
    ["M7", 183.040, 77.940],
    ["M7", 183.040, 78.440],
    ["M7", 183.040, 78.940],
    ["M7", 183.040, 79.440],
    ["M7", 189.707, 67.440],
    ["M7", 189.707, 67.940],
    ["M7", 189.707, 68.440],
    ["M7", 189.707, 68.940],
    ["M7", 189.707, 69.440],
    ["M7", 189.707, 69.940],
    ["M7", 189.707, 70.440],
    ["M7", 189.707, 70.940],
    ["M7", 189.707, 71.440],
    ["M7", 189.707, 71.940],
    ["M7", 189.707, 72.440],
    ["M7", 189.707, 72.940],
    ["M7", 189.707, 73.440],
    ["M7", 189.707, 73.940],
    ["M7", 189.707, 74.440],
    ["M7", 189.707, 74.940],
    ["M7", 189.707, 75.440],
    ["M7", 189.707, 75.940],
    ["M7", 189.707, 76.440],
    ["M7", 189.707, 76.940],
    ["M7", 189.707, 77.440],
    ["M7", 189.707, 77.940],
    ["M7", 189.707, 78.440],
    ["M7", 189.707, 78.940],
    ["M7", 189.707, 79.440],
    ["M7", 223.042, 27.440],
    ["M7", 223.042, 27.940],
    ["M7", 223.042, 28.440],
    ["M7", 223.042, 28.940],
    ["M7", 223.042, 29.440],
    ["M7", 223.042, 29.940],
    ["M7", 223.042, 30.440],
    ["M7", 223.042, 30.940],
    ["M7", 223.042, 31.440],
    ["M7", 223.042, 31.940],
    ["M7", 223.042, 32.440],
    ["M7", 223.042, 32.940],
    ["M7", 223.042, 33.440],
    ["M7", 223.042, 33.940],
    ["M7", 223.042, 34.440],
    ["M7", 223.042, 34.940],
    ["M7", 223.042, 35.440],
    ["M7", 223.042, 35.940],
    ["M7", 223.042, 36.440],
    ["M7", 223.042, 36.940],
    ["M7", 223.042, 37.440],
    ["M7", 223.042, 37.940],
    ["M7", 223.042, 38.440],
    ["M7", 223.042, 38.940],
    ["M7", 223.042, 39.440],
    ["M7", 223.042, 107.440],
    ["M7", 223.042, 107.940],
    ["M7", 223.042, 108.440],
    ["M7", 223.042, 108.940],
    ["M7", 223.042, 109.440],
    ["M7", 223.042, 109.940],
    ["M7", 223.042, 110.440],
    ["M7", 223.042, 110.940],
    ["M7", 223.042, 111.440],
    ["M7", 223.042, 111.940],
    ["M7", 223.042, 112.440],
    ["M7", 223.042, 112.940],
    ["M7", 223.042, 113.440],
    ["M7", 223.042, 113.940],
    ["M7", 223.042, 114.440],
    ["M7", 223.042, 114.940],
    ["M7", 223.042, 115.440],
    ["M7", 223.042, 115.940],
    ["M7", 223.042, 116.440],
    ["M7", 223.042, 116.940],
    ["M7", 223.042, 117.440],
    ["M7", 223.042, 117.940],
    ["M7", 223.042, 118.440],
    ["M7", 223.042, 118.940],
    ["M7", 223.042, 119.440],
    ["M7", 229.709, 27.440],
    ["M7", 229.709, 27.940],
    ["M7", 229.709, 28.440],
    ["M7", 229.709, 28.940],
    ["M7", 229.709, 29.440],
    ["M7", 229.709, 29.940],
    ["M7", 229.709, 30.440],
    ["M7", 229.709, 30.940],
    ["M7", 229.709, 31.440],
    ["M7", 229.709, 31.940],
    ["M7", 229.709, 32.440],
    ["M7", 229.709, 32.940],
    ["M7", 229.709, 33.440],
    ["M7", 229.709, 33.940],
    ["M7", 229.709, 34.440],
    ["M7", 229.709, 34.940],
    ["M7", 229.709, 35.440],
    ["M7", 229.709, 35.940],
    ["M7", 229.709, 36.440],
    ["M7", 229.709, 36.940],
    ["M7", 229.709, 37.440],
    ["M7", 229.709, 37.940],
    ["M7", 229.709, 38.440],
    ["M7", 229.709, 38.940],
    ["M7", 229.709, 39.440],
    ["M7", 229.709, 107.440],
    ["M7", 229.709, 107.940],
    ["M7", 229.709, 108.440],
    ["M7", 229.709, 108.940],
    ["M7", 229.709, 109.440],
    ["M7", 229.709, 109.940],
    ["M7", 229.709, 110.440],
    ["M7", 229.709, 110.940],
    ["M7", 229.709, 111.440],
    ["M7", 229.709, 111.940],
    ["M7", 229.709, 112.440],
    ["M7", 229.709, 112.940],
    ["M7", 229.709, 113.440],
    ["M7", 229.709, 113.940],
    ["M7", 229.709, 114.440],
    ["M7", 229.709, 114.940],
    ["M7", 229.709, 115.440],
    ["M7", 229.709, 115.940],
    ["M7", 229.709, 116.440],
    ["M7", 229.709, 116.940],
    ["M7", 229.709, 117.440],
    ["M7", 229.709, 117.940],
    ["M7", 229.709, 118.440],
    ["M7", 229.709, 118.940],
    ["M7", 229.709, 119.440],
    ["M7", 263.044, 67.440],
    ["M7", 263.044, 67.940],
    ["M7", 263.044, 68.440],
    ["M7", 263.044, 68.940],
    ["M7", 263.044, 69.440],
    ["M7", 263.044, 69.940],
    ["M7", 263.044, 70.440],
    ["M7", 263.044, 70.940],
    ["M7", 263.044, 71.440],
    ["M7", 263.044, 71.940],
    ["M7", 263.044, 72.440],
    ["M7", 263.044, 72.940],
    ["M7", 263.044, 73.440],
    ["M7", 263.044, 73.940],
    ["M7", 263.044, 74.440],
    ["M7", 263.044, 74.940],
    ["M7", 263.044, 75.440],
    ["M7", 263.044, 75.940],
    ["M7", 263.044, 76.440],
    ["M7", 263.044, 76.940],
    ["M7", 263.044, 77.440],
    ["M7", 263.044, 77.940],
    ["M7", 263.044, 78.440],
    ["M7", 263.044, 78.940],
    ["M7", 263.044, 79.440],
    ["M7", 269.711, 67.440],
    ["M7", 269.711, 67.940],
    ["M7", 269.711, 68.440],
    ["M7", 269.711, 68.940],
    ["M7", 269.711, 69.440],
    ["M7", 269.711, 69.940],
    ["M7", 269.711, 70.440],
    ["M7", 269.711, 70.940],
    ["M7", 269.711, 71.440],
    ["M7", 269.711, 71.940],
    ["M7", 269.711, 72.440],
    ["M7", 269.711, 72.940],
    ["M7", 269.711, 73.440],
    ["M7", 269.711, 73.940],
    ["M7", 269.711, 74.440],
    ["M7", 269.711, 74.940],
    ["M7", 269.711, 75.440],
    ["M7", 269.711, 75.940],
    ["M7", 269.711, 76.440],
    ["M7", 269.711, 76.940],
    ["M7", 269.711, 77.440],
    ["M7", 269.711, 77.940],
    ["M7", 269.711, 78.440],
    ["M7", 269.711, 78.940],
    ["M7", 269.711, 79.440],
]

# Clocks and resets come from the adapter's clock and reset logic next to the west edge, driven
# as the data ports are.
[[timing.port]]
name = "core_clk"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "apb_clk"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "core_rst_n"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "apb_rst_n"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# In the functional mode the scan ports reach no register but the chain ends, and get a small
# budget of the project's own.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "scan_out*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# Shift mode keeps the functional port budgets, and gives the scan ports 4 ns each way at the
# 10 ns shift clock, the tester's budget.
[[timing.port]]
name = "cmd_*"
modes = ["shift"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "host_rsp_*"
modes = ["shift"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "host_req_*"
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "rx_*"
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "tx_*"
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "apb_p*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4
