include = "signoff/nereid_sova.limits.toml"
design = "$build/eco1/src/design.json"

# Release 1.2: surplus hold buffers come off the bus input lines, as an ECO
# on release 1.1's routed top (make eco2-final). The function is release
# 1.1's, so the design, the bench and the synthesized netlist are release
# 1.1's patched copy under $build/eco1/, and the tile is release 1.0's.
[vars]
build = "build"

[files]
synth = "$build/eco2/synth.v"
def = "$build/eco2/final.def"
gds = "$build/eco2/final.gds"

# Against release 1.1's final top. The exceptions are the hold buffers of
# the plan (eco/eco2_plan.tsv), which the ECO removes. No cell is added or
# moved, so the clock tree keeps every cell.
[frozen]
start = "$build/eco1/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the ECO removes the planned hold buffers from the bus input lines and joins each one's input and output nets; every other cell stays where it is"
# Removed cells, written by eco/eco2_frozen.py from eco/eco2_plan.tsv
except = [
  "hold31307", "hold31313", "hold31316", "hold31318", "hold31333", "hold31351", "hold31355", "hold31357",
  "hold31359", "hold31363", "hold31364", "hold31367", "hold31371", "hold31373", "hold31375", "hold31377",
  "hold31379", "hold31383", "hold31387", "hold31389", "hold31393", "hold31395", "hold31401", "hold31403",
  "hold31409", "hold31413", "hold31415", "hold31417", "hold31419", "hold31427", "hold31429", "hold31431",
  "hold31437", "hold31451", "hold31452", "hold31454", "hold31456", "hold31467", "hold31472", "hold31477",
  "hold31481", "hold31482", "hold31484", "hold31486", "hold31488", "hold31502", "hold31504", "hold31521",
  "hold31531", "hold31537", "hold31543", "hold31801", "hold31808", "hold31815", "hold31818", "hold31821",
  "hold31825", "hold31830", "hold31836", "hold31837", "hold31841", "hold31845", "hold31852", "hold31853",
  "hold31858", "hold31865", "hold31871", "hold31883", "hold31892", "hold31893", "hold31898", "hold31904",
  "hold31918", "hold31923", "hold31926", "hold31929", "hold31931", "hold31935", "hold31938", "hold31940",
  "hold31944", "hold31947", "hold31949", "hold31953", "hold31964", "hold31970", "hold31973", "hold31975",
  "hold31979", "hold31982", "hold31984", "hold31988", "hold31990", "hold31993", "hold31998", "hold31999",
  "hold32003", "hold32006", "hold32010", "hold32013", "hold32016", "hold32017", "hold32021", "hold32024",
  "hold32029", "hold32036", "hold32039", "hold32043", "hold32045", "hold32048", "hold32050", "hold32055",
  "hold32057", "hold32060", "hold32063", "hold32066", "hold32069", "hold32072", "hold32075", "hold32078",
  "hold32081", "hold32084", "hold32088", "hold32096", "hold32098", "hold32104", "hold32107", "hold32111",
  "hold32114", "hold32118", "hold32119", "hold32122", "hold32126", "hold32129", "hold32132", "hold32134",
  "hold32137", "hold32143", "hold32146", "hold32150", "hold32156", "hold32159", "hold32165", "hold32169",
  "hold32175", "hold32178", "hold32180", "hold32183", "hold32185", "hold32190", "hold32199", "hold32201",
  "hold32203", "hold32207", "hold32210", "hold32213", "hold32219", "hold32223", "hold32225", "hold32228",
  "hold32231", "hold32235", "hold32236", "hold32240", "hold32242", "hold32246", "hold32253", "hold32254",
  "hold32258", "hold32265", "hold32267", "hold32270", "hold32277", "hold32279", "hold32283", "hold32284",
  "hold32292", "hold32293", "hold32301", "hold32305", "hold32310", "hold32312", "hold32314", "hold32317",
  "hold32320", "hold32322", "hold32326", "hold32328", "hold32329", "hold32335", "hold32353", "hold32359",
  "hold32365", "hold32368", "hold32378", "hold32383", "hold32390", "hold32393", "hold32395", "hold32398",
  "hold32402", "hold32405", "hold32406", "hold32417", "hold32420", "hold32422", "hold32425", "hold32428",
  "hold32430", "hold32434", "hold32441", "hold32442", "hold32446", "hold32450", "hold32454", "hold32460",
  "hold32807", "hold32926", "hold32942", "hold33001", "hold33125", "hold33134", "hold33172", "hold33173",
  "hold33178", "hold33211", "hold33212", "hold33233", "hold33241", "hold33263", "hold33272", "hold33275",
  "hold33293", "hold33309", "hold33322", "hold33339", "hold33345", "hold33347", "hold33355", "hold33380",
  "hold33397", "hold33458", "hold33463", "hold33482", "hold33484", "hold33490", "hold33492", "hold33496",
  "hold33498", "hold33500", "hold33508", "hold33518", "hold33525", "hold33527", "hold33532", "hold33533",
  "hold33540", "hold33560", "hold33562", "hold33565", "hold33577", "hold33578", "hold33585", "hold33589",
  "hold33603", "hold33621", "hold33628", "hold33632", "hold33635", "hold33654", "hold33665", "hold33683",
  "hold33692", "hold33693", "hold33694", "hold33695", "hold33706", "hold33711", "hold33713", "hold33723",
  "hold33729", "hold33731", "hold33734", "hold33736", "hold33740", "hold33741", "hold33742", "hold33743",
  "hold33744", "hold33747", "hold33754", "hold33755", "hold33757", "hold33759", "hold33760", "hold33761",
  "hold33764", "hold33766", "hold33770", "hold33774", "hold33775", "hold33781", "hold33783", "hold33793",
  "hold33799", "hold33803", "hold33810", "hold33816", "hold33817", "hold33820", "hold33821", "hold33833",
  "hold33835", "hold33841", "hold33844", "hold33845", "hold33853", "hold33855", "hold33860", "hold33866",
  "hold33869", "hold33870", "hold33871", "hold33872", "hold33874", "hold33875", "hold33880", "hold33881",
  "hold33887", "hold33888", "hold33890", "hold33894", "hold33911", "hold33917", "hold33920", "hold33926",
  "hold33932", "hold33934", "hold33939", "hold33941", "hold33942", "hold33945", "hold33947", "hold33952",
  "hold33954", "hold33955", "hold33956", "hold33959", "hold33966", "hold33972", "hold33979", "hold33983",
  "hold33994", "hold34003", "hold34017", "hold34022", "hold34024", "hold34027", "hold34035", "hold34036",
  "hold34057", "hold34059", "hold34067", "hold34068", "hold34069", "hold34071", "hold35629", "hold35630",
  "hold35644", "hold35649", "hold35675", "hold35683", "hold35687", "hold35689", "hold35696", "hold35700",
  "hold35705", "hold35706", "hold35709", "hold35715", "hold35716", "hold35725", "hold35726", "hold35739",
  "hold35741", "hold35742", "hold35744", "hold35746", "hold35751", "hold35752", "hold35758", "hold35762",
  "hold35764", "hold35766", "hold35769", "hold35771", "hold35777", "hold35779", "hold35781", "hold35782",
  "hold35785", "hold35789", "hold35791", "hold35793", "hold35795", "hold35796", "hold35799", "hold35807",
  "hold35809", "hold35811", "hold35816", "hold35819", "hold35821", "hold35824", "hold35827", "hold35828",
  "hold35835", "hold35836", "hold35839", "hold35840", "hold35845", "hold35847", "hold35851", "hold35853",
  "hold35854", "hold35857", "hold35858", "hold35863", "hold35864", "hold35867", "hold35868", "hold35875",
  "hold35877", "hold35880", "hold35882", "hold35885", "hold35889", "hold35891", "hold35893", "hold35896",
  "hold35899", "hold35900", "hold35905", "hold35908", "hold35911", "hold35915", "hold35917", "hold35919",
  "hold35923", "hold35924", "hold35928", "hold35929", "hold35933", "hold35935", "hold35938", "hold35943",
  "hold35945", "hold35952", "hold35954", "hold35959", "hold35960", "hold35962", "hold35965", "hold35966",
  "hold35971", "hold35972", "hold35974", "hold35978", "hold35980", "hold35988", "hold35990", "hold35992",
  "hold35999", "hold36001", "hold36003", "hold36006", "hold36010", "hold36012", "hold36013", "hold36016",
  "hold36018", "hold36023", "hold36025", "hold36029", "hold36032", "hold36033", "hold36035", "hold36037",
  "hold36040", "hold36050", "hold36052", "hold36055", "hold36061", "hold36064", "hold36068", "hold36073",
  "hold36075", "hold36078", "hold36080", "hold36081", "hold36084", "hold36099", "hold36116", "hold36126",
  "hold36135", "hold36139", "hold36141", "hold36143", "hold36149", "hold36151", "hold36153", "hold36157",
  "hold36162", "hold36163", "hold36165", "hold36167", "hold36168", "hold36175", "hold36178", "hold36191",
  "hold36192", "hold36193", "hold36195", "hold36198", "hold36205", "hold36207", "hold36221", "hold36224",
  "hold36235", "hold36248", "hold36249", "hold36250", "hold36255", "hold36258", "hold36260", "hold36261",
  "hold36267", "hold36271", "hold36272", "hold36278", "hold36296", "hold36297", "hold36300", "hold36305",
  "hold36308", "hold36311", "hold36314", "hold36318", "hold36320", "hold36323", "hold36326", "hold36330",
  "hold36333", "hold36334", "hold36339", "hold36342", "hold36344", "hold36348", "hold36350", "hold36354",
  "hold36356", "hold36359", "hold36361", "hold36366", "hold36368", "hold36371", "hold36375", "hold36377",
  "hold36380", "hold36383", "hold36387", "hold36389", "hold36393", "hold36398", "hold36401", "hold36404",
  "hold36408", "hold36410", "hold36413", "hold36417", "hold36419", "hold36422", "hold36426", "hold36427",
  "hold36432", "hold36435", "hold36438", "hold36440", "hold36443", "hold36447", "hold36450", "hold36453",
  "hold36456", "hold36459", "hold36461", "hold36463", "hold36470", "hold36473", "hold36476", "hold36478",
  "hold36482", "hold36485", "hold36487", "hold36491", "hold36495", "hold36499", "hold36505", "hold36512",
  "hold36522", "hold36525", "hold36526", "hold36529", "hold36535", "hold36543", "hold36545", "hold36552",
  "hold36553", "hold36557", "hold36559", "hold36562", "hold36565", "hold36570", "hold36573", "hold36574",
  "hold36578", "hold36580", "hold36584", "hold36588", "hold36597", "hold36599", "hold36603", "hold36604",
  "hold36612", "hold36615", "hold36619", "hold36627", "hold36628", "hold36633", "hold36634", "hold36638",
  "hold36645", "hold36648", "hold36651", "hold36652", "hold36655", "hold36660", "hold36663", "hold36664",
  "hold36669", "hold36675", "hold36676", "hold36681", "hold36686", "hold36690", "hold36696", "hold36698",
  "hold36704", "hold36708", "hold36710", "hold36717", "hold36719", "hold36723", "hold36724", "hold36733",
  "hold36737", "hold36738", "hold36743", "hold36744", "hold36749", "hold36765", "hold36767", "hold36769",
  "hold36771", "hold36775", "hold36777", "hold36779", "hold36780", "hold36783", "hold36790", "hold36792",
  "hold36802", "hold36805", "hold36807", "hold36810", "hold36814", "hold36820", "hold36822", "hold36828",
  "hold36830", "hold36836", "hold36838", "hold36841", "hold36845", "hold36848", "hold36850", "hold36851",
  "hold36854", "hold36858", "hold36862", "hold36863", "hold36873", "hold36876", "hold36878", "hold36892",
  "hold36894", "hold36903", "hold36906", "hold36919", "hold36924", "hold36927", "hold36929", "hold36932",
  "hold36938", "hold36941", "hold36944", "hold36947", "hold36950", "hold36953", "hold36956", "hold36959",
  "hold36962", "hold36964", "hold36969", "hold36971", "hold36973", "hold36978", "hold36980", "hold36984",
  "hold36986", "hold36990", "hold36993", "hold36994", "hold36998", "hold37001", "hold37005", "hold37008",
  "hold37011", "hold37014", "hold37016", "hold37020", "hold37023", "hold37026", "hold37029", "hold37032",
  "hold37035", "hold37038", "hold37041", "hold37043", "hold37044", "hold37046", "hold37050", "hold37053",
  "hold37056", "hold37059", "hold37061", "hold37068", "hold37071", "hold37074", "hold37077", "hold37079",
  "hold37083", "hold37086", "hold37089", "hold37092", "hold37095", "hold37098", "hold37101", "hold37104",
  "hold37110", "hold37116", "hold37122", "hold37128", "hold37134", "hold37137", "hold37140", "hold37143",
  "hold37146", "hold37152", "hold37153", "hold37158", "hold37171", "hold37180", "hold37187", "hold37189",
  "hold37193", "hold37195", "hold37197", "hold37198", "hold37202", "hold37209", "hold37212", "hold37218",
  "hold37220", "hold37223", "hold37229", "hold37231", "hold37234", "hold37238", "hold37252", "hold37258",
  "hold37261", "hold37264", "hold37270", "hold37272", "hold37278", "hold37280", "hold37285", "hold37288",
  "hold37295", "hold37296", "hold37301", "hold37307", "hold37309", "hold37310", "hold37313", "hold37317",
  "hold37319", "hold37321", "hold37325", "hold37328", "hold37331", "hold37343", "hold37344", "hold37346",
  "hold37349", "hold37351", "hold37353", "hold37355", "hold37357", "hold37359", "hold37365", "hold37375",
  "hold37379", "hold37383", "hold37387", "hold37391", "hold37398", "hold37400", "hold37402", "hold37406",
  "hold37407", "hold37414", "hold37415", "hold37418", "hold37420", "hold37424", "hold37428", "hold37429",
  "hold37432", "hold37434", "hold37437", "hold37439", "hold37442", "hold37444", "hold37451", "hold37454",
  "hold37457", "hold37459", "hold37461", "hold37464", "hold37478", "hold37486", "hold37488", "hold37492",
  "hold37493", "hold37500", "hold37502", "hold37504", "hold37508", "hold37517", "hold37519", "hold37522",
  "hold37526", "hold37528", "hold37532", "hold37534", "hold37538", "hold37542", "hold37548", "hold37550",
  "hold37552", "hold37554", "hold37557", "hold37560", "hold37562", "hold37564", "hold37566", "hold37568",
  "hold37570", "hold37574", "hold37576", "hold37580", "hold37584", "hold37586", "hold37589", "hold37591",
  "hold37598", "hold37600", "hold37602", "hold37606", "hold37610", "hold37612", "hold37620", "hold37624",
  "hold37634", "hold37636", "hold37639", "hold37646", "hold37648", "hold37652", "hold37654", "hold37657",
  "hold37662", "hold37664", "hold37668", "hold37670", "hold37672", "hold37676", "hold37682", "hold37688",
  "hold37690", "hold37694", "hold37702", "hold37704", "hold37710", "hold37714", "hold37720", "hold37722",
  "hold37724", "hold37726", "hold37744", "hold37748", "hold37762", "hold37768", "hold37775", "hold37782",
  "hold37788", "hold37789", "hold37794", "hold37799", "hold37807", "hold37811", "hold37818", "hold37823",
  "hold37826", "hold37827", "hold37830", "hold37836", "hold37841", "hold37843", "hold37846", "hold37852",
  "hold37858", "hold37860", "hold37863", "hold37865", "hold37867", "hold37870", "hold37882", "hold37884",
  "hold37885", "hold37890", "hold37896", "hold37898", "hold37900", "hold37901", "hold37908", "hold37913",
  "hold37915", "hold37919", "hold37921", "hold37923", "hold37924", "hold37926", "hold37927", "hold37934",
  "hold37938", "hold37942", "hold37944", "hold37945", "hold37957", "hold37960", "hold37961", "hold37963",
  "hold37970", "hold37971", "hold37973", "hold37976", "hold37977", "hold37979", "hold37987", "hold38000",
  "hold38001", "hold38005", "hold38020", "hold38022", "hold38023", "hold38027", "hold38035", "hold38045",
  "hold38046", "hold38047", "hold38054", "hold38055", "hold38066", "hold38072", "hold38074", "hold38110",
  "hold38114", "hold38116", "hold38118", "hold38121", "hold38122", "hold38134", "hold38137", "hold38142",
  "hold38143", "hold38147", "hold38150", "hold38151", "hold38153", "hold38156", "hold38157", "hold38160",
  "hold38161", "hold38162", "hold38164", "hold38165", "hold38171", "hold38176", "hold38187", "hold38201",
  "hold38205", "hold38210", "hold38216", "hold38219", "hold38223", "hold38225", "hold38246", "hold38247",
  "hold38265", "hold38282", "hold38288", "hold38326", "hold38375", "hold38382", "hold38393", "hold38398",
  "hold38400", "hold38407", "hold38408", "hold38448", "hold38451", "hold38467", "hold38485", "hold38522",
  "hold38530", "hold38562", "hold38566", "hold38580", "hold38591", "hold38593", "hold38635", "hold38659",
  "hold38663", "hold38670", "hold38673", "hold38680", "hold38708", "hold38719", "hold38727", "hold38730",
  "hold38744", "hold38745", "hold38753", "hold38763", "hold38822", "hold38824", "hold38828", "hold38829",
  "hold38841", "hold38896", "hold38897", "hold38919", "hold39000", "hold39002", "hold39003", "hold39007",
  "hold39013", "hold39020", "hold39050", "hold39055", "hold39072", "hold39103", "hold39115", "hold39120",
  "hold39123", "hold39157", "hold39177", "hold39179", "hold39188", "hold39200", "hold39202", "hold39225",
  "hold39234", "hold39248", "hold39249", "hold39258", "hold39265", "hold39266", "hold39276", "hold39301",
  "hold39316", "hold39320", "hold39348", "hold39366", "hold39368", "hold39418", "hold39422", "hold39432",
  "hold39434", "hold39438", "hold39447", "hold39448", "hold39491", "hold39493", "hold39520", "hold39521",
  "hold39544", "hold39548", "hold39571", "hold39587", "hold39596", "hold39602", "hold39638", "hold39651",
  "hold39704", "hold39707", "hold39737", "hold39761", "hold39766", "hold39799", "hold39815", "hold39826",
  "hold39873", "hold39879", "hold39892", "hold39937", "hold39973", "hold39982", "hold40012", "hold40013",
  "hold40017", "hold40032", "hold40052", "hold40057", "hold40168", "hold40201", "hold40211", "hold40213",
  "hold40225", "hold40227", "hold40228", "hold40230", "hold40342", "hold40387", "hold40398", "hold40399",
  "hold41924", "hold41926", "hold41937", "hold41938", "hold41943", "hold41955", "hold41957", "hold41972",
  "hold42002", "hold42008", "hold42012", "hold42027", "hold42031", "hold42046", "hold42048", "hold42092",
  "hold42124", "hold42142", "hold42184", "hold42185", "hold42246", "hold42275", "hold42276", "hold42280",
  "hold42293", "hold42327", "hold42333", "hold42400", "hold42413", "hold42431", "hold42451", "hold42493",
  "hold42574", "hold42642", "hold42644", "hold42666", "hold42683", "hold42692", "hold42725", "hold42729",
  "hold42747", "hold42753", "hold42821", "hold42849", "hold42925", "hold42941", "hold42952", "hold42963",
  "hold42979", "hold43052", "hold43088", "hold43095", "hold43112", "hold43141", "hold43144", "hold43167",
  "hold43188", "hold43292", "hold43605", "hold43607", "hold43610", "hold43622", "hold43623", "hold43625",
  "hold43627", "hold43631", "hold43688", "hold43698", "hold43722", "hold43741", "hold43757", "hold43775",
  "hold43786", "hold43789", "hold43792", "hold43799", "hold43803", "hold43805", "hold43806", "hold43808",
  "hold43814", "hold43816", "hold43822", "hold43939", "hold43944", "hold43968", "hold44096", "hold44097",
  "hold44099",
]
# End of the removed cells

# The ECO's own targets, from the plan before its first run
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 1257

[[goal]]
figure = "cells_moved"
max = 0

# Nets routed again: at most one joined net for each removed buffer, and the
# 1,257 removed output nets, which signoff counts among the rerouted ones
[[goal]]
figure = "nets_rerouted"
max = 2514

[[mode]]
name = "func"
sdc = ["constraints/nereid_sova.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nereid_sova.shift.sdc"]

# SRAMs, with the project's own behavioural models
[[macro]]
name = "fakeram7_64x256"
model = ["$build/eco1/src/rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["$build/eco1/src/rtl/models/fakeram7_128x64.sv"]

# Hardened tile of release 1.0, placed eight times
[[macro]]
name = "sova_tile"
lef = "$build/sova_tile/views/sova_tile.lef"
gds = "$build/sova_tile/final.gds"
lib = { slow = "$build/sova_tile/views/sova_tile_slow.lib", typical = "$build/sova_tile/views/sova_tile_typical.lib", fast = "$build/sova_tile/views/sova_tile_fast.lib" }
# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, asserted at any time and taken through the two-stage synchronizer u_reset.u_core_sync"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "APB reset pin, asserted at any time and taken through the two-stage synchronizers u_reset.u_apb_sync (pclk) and u_reset.u_apb_core_sync (clk), the second of which only blocks snapshots"

# Configuration and status handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_cfgsync.cfg_req", "u_cfgsync.cfg_ack", "u_cfgsync.sts_req", "u_cfgsync.sts_ack"]
reason = "four-phase request and acknowledge of the configuration and status handshakes, each through its own sova_sync"

[[crossing]]
scheme = "qualified"
from = ["u_cfgsync.cfg_hold", "u_cfgsync.sts_hold"]
reason = "configuration snapshot and status word, held while their request is up and taken on the synchronized request"

# Scan data in func
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["g_tile[*].u_tile.scan_in"]
modes = ["func"]
reason = "scan data, whose setup check the func constraints cut: with scan_en at 0 a tile's chain input reaches no register, as the tile's equivalence proof with scan_en held at 0 against RTL that never reads scan_in shows; in shift it is timed against clk"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and, after global placement, stitches each chain from its scan_in port through the two tile chains that the RTL joins and then its top segment to its scan_out port, with the pclk segment between the lockup latches scan_lockup_clk and scan_lockup in one segment"

# Lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup", "scan_lockup_clk"]
reason = "lockup latches at the two clock changes of the chain that holds the pclk segment, each open while its own clock is low; each feeds only the SI pin of a flop of the other clock, which scan_en 0 deselects"
