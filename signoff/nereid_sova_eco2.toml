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
# the plan (eco/eco2_plan.tsv), which the ECO removes. The two rebuffers of
# eco/eco2_resize.txt are sized up at their own origins, which frozen
# placement does not count as a change. No cell is added or moved, so the
# clock tree keeps every cell.
[frozen]
start = "$build/eco1/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the ECO removes the planned hold buffers from the bus input lines and joins each one's input and output nets, and sizes up two rebuffers of smp_in_data[357] in place; every other cell stays where it is"
# Removed cells, written by eco/eco2_frozen.py from eco/eco2_plan.tsv
except = [
  "hold31304", "hold31307", "hold31309", "hold31313", "hold31315", "hold31316", "hold31318", "hold31321",
  "hold31323", "hold31324", "hold31326", "hold31333", "hold31351", "hold31352", "hold31355", "hold31357",
  "hold31359", "hold31363", "hold31367", "hold31369", "hold31371", "hold31373", "hold31375", "hold31377",
  "hold31379", "hold31381", "hold31383", "hold31387", "hold31389", "hold31393", "hold31395", "hold31396",
  "hold31401", "hold31403", "hold31405", "hold31407", "hold31409", "hold31413", "hold31415", "hold31417",
  "hold31419", "hold31427", "hold31429", "hold31431", "hold31437", "hold31440", "hold31452", "hold31454",
  "hold31467", "hold31472", "hold31477", "hold31481", "hold31482", "hold31486", "hold31488", "hold31497",
  "hold31499", "hold31500", "hold31502", "hold31504", "hold31521", "hold31531", "hold31537", "hold31541",
  "hold31543", "hold31801", "hold31805", "hold31809", "hold31815", "hold31818", "hold31821", "hold31825",
  "hold31830", "hold31833", "hold31837", "hold31841", "hold31845", "hold31849", "hold31853", "hold31857",
  "hold31861", "hold31865", "hold31869", "hold31878", "hold31883", "hold31891", "hold31892", "hold31893",
  "hold31897", "hold31904", "hold31908", "hold31917", "hold31918", "hold31923", "hold31924", "hold31929",
  "hold31931", "hold31933", "hold31936", "hold31940", "hold31944", "hold31947", "hold31949", "hold31951",
  "hold31964", "hold31965", "hold31970", "hold31973", "hold31975", "hold31979", "hold31982", "hold31984",
  "hold31988", "hold31990", "hold31993", "hold31996", "hold31999", "hold32003", "hold32006", "hold32008",
  "hold32013", "hold32015", "hold32017", "hold32021", "hold32024", "hold32029", "hold32033", "hold32036",
  "hold32039", "hold32042", "hold32045", "hold32048", "hold32050", "hold32055", "hold32057", "hold32060",
  "hold32063", "hold32066", "hold32069", "hold32072", "hold32075", "hold32078", "hold32081", "hold32084",
  "hold32087", "hold32089", "hold32092", "hold32096", "hold32098", "hold32101", "hold32104", "hold32110",
  "hold32114", "hold32116", "hold32119", "hold32122", "hold32125", "hold32128", "hold32132", "hold32134",
  "hold32137", "hold32143", "hold32146", "hold32149", "hold32153", "hold32156", "hold32159", "hold32165",
  "hold32167", "hold32175", "hold32178", "hold32180", "hold32183", "hold32185", "hold32190", "hold32191",
  "hold32197", "hold32200", "hold32203", "hold32207", "hold32210", "hold32213", "hold32219", "hold32223",
  "hold32225", "hold32228", "hold32231", "hold32235", "hold32236", "hold32240", "hold32242", "hold32246",
  "hold32248", "hold32251", "hold32254", "hold32258", "hold32260", "hold32265", "hold32267", "hold32270",
  "hold32272", "hold32275", "hold32279", "hold32283", "hold32284", "hold32292", "hold32293", "hold32305",
  "hold32310", "hold32312", "hold32313", "hold32317", "hold32318", "hold32320", "hold32322", "hold32326",
  "hold32328", "hold32329", "hold32335", "hold32337", "hold32340", "hold32353", "hold32359", "hold32365",
  "hold32383", "hold32390", "hold32395", "hold32398", "hold32400", "hold32414", "hold32415", "hold32420",
  "hold32422", "hold32425", "hold32428", "hold32434", "hold32439", "hold32446", "hold32450", "hold32451",
  "hold32454", "hold32456", "hold32458", "hold32460", "hold32462", "hold32561", "hold32635", "hold32807",
  "hold32926", "hold32942", "hold33001", "hold33052", "hold33085", "hold33092", "hold33125", "hold33134",
  "hold33172", "hold33173", "hold33178", "hold33183", "hold33190", "hold33198", "hold33204", "hold33211",
  "hold33212", "hold33225", "hold33227", "hold33230", "hold33233", "hold33239", "hold33241", "hold33243",
  "hold33248", "hold33251", "hold33261", "hold33262", "hold33263", "hold33272", "hold33301", "hold33309",
  "hold33322", "hold33331", "hold33336", "hold33338", "hold33339", "hold33341", "hold33342", "hold33345",
  "hold33347", "hold33355", "hold33366", "hold33380", "hold33397", "hold33400", "hold33458", "hold33462",
  "hold33463", "hold33481", "hold33484", "hold33488", "hold33490", "hold33492", "hold33496", "hold33498",
  "hold33500", "hold33505", "hold33508", "hold33510", "hold33512", "hold33525", "hold33530", "hold33532",
  "hold33533", "hold33540", "hold33541", "hold33546", "hold33547", "hold33554", "hold33557", "hold33560",
  "hold33562", "hold33565", "hold33568", "hold33569", "hold33573", "hold33575", "hold33577", "hold33578",
  "hold33579", "hold33584", "hold33585", "hold33586", "hold33589", "hold33594", "hold33595", "hold33597",
  "hold33603", "hold33606", "hold33610", "hold33613", "hold33614", "hold33621", "hold33623", "hold33628",
  "hold33629", "hold33631", "hold33632", "hold33633", "hold33635", "hold33636", "hold33638", "hold33641",
  "hold33643", "hold33649", "hold33651", "hold33653", "hold33654", "hold33655", "hold33657", "hold33662",
  "hold33665", "hold33666", "hold33669", "hold33670", "hold33671", "hold33673", "hold33676", "hold33678",
  "hold33679", "hold33681", "hold33682", "hold33683", "hold33684", "hold33685", "hold33691", "hold33692",
  "hold33694", "hold33695", "hold33698", "hold33700", "hold33701", "hold33703", "hold33704", "hold33705",
  "hold33706", "hold33711", "hold33713", "hold33714", "hold33718", "hold33719", "hold33720", "hold33722",
  "hold33723", "hold33724", "hold33726", "hold33728", "hold33729", "hold33730", "hold33734", "hold33735",
  "hold33736", "hold33738", "hold33740", "hold33742", "hold33743", "hold33744", "hold33746", "hold33747",
  "hold33751", "hold33754", "hold33755", "hold33756", "hold33757", "hold33759", "hold33761", "hold33764",
  "hold33766", "hold33767", "hold33768", "hold33769", "hold33770", "hold33772", "hold33773", "hold33774",
  "hold33775", "hold33776", "hold33777", "hold33778", "hold33779", "hold33781", "hold33782", "hold33783",
  "hold33789", "hold33793", "hold33796", "hold33799", "hold33803", "hold33807", "hold33808", "hold33810",
  "hold33811", "hold33816", "hold33817", "hold33819", "hold33820", "hold33821", "hold33832", "hold33833",
  "hold33834", "hold33835", "hold33840", "hold33841", "hold33842", "hold33843", "hold33844", "hold33845",
  "hold33853", "hold33855", "hold33857", "hold33860", "hold33862", "hold33864", "hold33866", "hold33869",
  "hold33870", "hold33871", "hold33872", "hold33874", "hold33875", "hold33876", "hold33879", "hold33880",
  "hold33881", "hold33887", "hold33888", "hold33889", "hold33890", "hold33891", "hold33894", "hold33895",
  "hold33901", "hold33902", "hold33906", "hold33910", "hold33911", "hold33913", "hold33917", "hold33920",
  "hold33923", "hold33926", "hold33932", "hold33934", "hold33937", "hold33939", "hold33940", "hold33941",
  "hold33942", "hold33944", "hold33947", "hold33948", "hold33949", "hold33952", "hold33954", "hold33955",
  "hold33959", "hold33960", "hold33962", "hold33972", "hold33975", "hold33992", "hold33994", "hold34003",
  "hold34022", "hold34024", "hold34027", "hold34032", "hold34036", "hold34052", "hold34057", "hold34058",
  "hold34059", "hold34065", "hold34067", "hold34068", "hold34070", "hold34074", "hold35627", "hold35629",
  "hold35631", "hold35644", "hold35649", "hold35669", "hold35670", "hold35675", "hold35683", "hold35687",
  "hold35688", "hold35697", "hold35699", "hold35701", "hold35702", "hold35707", "hold35709", "hold35710",
  "hold35715", "hold35717", "hold35720", "hold35722", "hold35726", "hold35728", "hold35732", "hold35739",
  "hold35743", "hold35745", "hold35746", "hold35748", "hold35752", "hold35759", "hold35763", "hold35765",
  "hold35766", "hold35773", "hold35777", "hold35779", "hold35781", "hold35783", "hold35793", "hold35794",
  "hold35795", "hold35797", "hold35800", "hold35804", "hold35809", "hold35811", "hold35815", "hold35817",
  "hold35825", "hold35828", "hold35832", "hold35834", "hold35837", "hold35839", "hold35841", "hold35844",
  "hold35847", "hold35848", "hold35853", "hold35854", "hold35858", "hold35863", "hold35864", "hold35865",
  "hold35867", "hold35868", "hold35872", "hold35875", "hold35877", "hold35880", "hold35882", "hold35885",
  "hold35889", "hold35896", "hold35899", "hold35900", "hold35905", "hold35908", "hold35911", "hold35913",
  "hold35915", "hold35917", "hold35919", "hold35920", "hold35923", "hold35924", "hold35928", "hold35929",
  "hold35933", "hold35935", "hold35936", "hold35938", "hold35940", "hold35943", "hold35950", "hold35952",
  "hold35954", "hold35959", "hold35960", "hold35961", "hold35962", "hold35965", "hold35966", "hold35968",
  "hold35971", "hold35972", "hold35974", "hold35978", "hold35980", "hold35982", "hold35984", "hold35988",
  "hold35990", "hold35992", "hold35999", "hold36001", "hold36011", "hold36013", "hold36023", "hold36025",
  "hold36029", "hold36032", "hold36033", "hold36035", "hold36037", "hold36045", "hold36050", "hold36052",
  "hold36055", "hold36073", "hold36075", "hold36104", "hold36116", "hold36117", "hold36121", "hold36122",
  "hold36123", "hold36126", "hold36131", "hold36135", "hold36139", "hold36141", "hold36143", "hold36149",
  "hold36151", "hold36153", "hold36162", "hold36163", "hold36165", "hold36167", "hold36168", "hold36175",
  "hold36178", "hold36181", "hold36188", "hold36191", "hold36192", "hold36193", "hold36195", "hold36198",
  "hold36203", "hold36205", "hold36207", "hold36208", "hold36220", "hold36221", "hold36222", "hold36224",
  "hold36235", "hold36237", "hold36239", "hold36244", "hold36247", "hold36248", "hold36267", "hold36271",
  "hold36272", "hold36278", "hold36292", "hold36296", "hold36297", "hold36300", "hold36305", "hold36308",
  "hold36311", "hold36314", "hold36316", "hold36320", "hold36323", "hold36325", "hold36329", "hold36332",
  "hold36334", "hold36338", "hold36342", "hold36344", "hold36348", "hold36350", "hold36354", "hold36356",
  "hold36359", "hold36361", "hold36365", "hold36368", "hold36371", "hold36374", "hold36377", "hold36380",
  "hold36383", "hold36385", "hold36392", "hold36396", "hold36397", "hold36401", "hold36404", "hold36407",
  "hold36410", "hold36411", "hold36412", "hold36416", "hold36419", "hold36421", "hold36426", "hold36431",
  "hold36434", "hold36437", "hold36440", "hold36443", "hold36446", "hold36449", "hold36452", "hold36455",
  "hold36458", "hold36461", "hold36463", "hold36470", "hold36472", "hold36476", "hold36478", "hold36482",
  "hold36485", "hold36487", "hold36490", "hold36494", "hold36499", "hold36505", "hold36513", "hold36515",
  "hold36522", "hold36523", "hold36526", "hold36527", "hold36529", "hold36533", "hold36535", "hold36537",
  "hold36541", "hold36545", "hold36550", "hold36553", "hold36557", "hold36559", "hold36562", "hold36565",
  "hold36570", "hold36573", "hold36574", "hold36578", "hold36580", "hold36585", "hold36586", "hold36597",
  "hold36599", "hold36603", "hold36606", "hold36612", "hold36613", "hold36621", "hold36624", "hold36627",
  "hold36630", "hold36633", "hold36634", "hold36638", "hold36648", "hold36651", "hold36652", "hold36657",
  "hold36664", "hold36669", "hold36670", "hold36675", "hold36678", "hold36679", "hold36686", "hold36690",
  "hold36694", "hold36698", "hold36704", "hold36706", "hold36710", "hold36717", "hold36721", "hold36723",
  "hold36724", "hold36726", "hold36733", "hold36735", "hold36737", "hold36738", "hold36740", "hold36743",
  "hold36744", "hold36747", "hold36748", "hold36752", "hold36755", "hold36764", "hold36767", "hold36769",
  "hold36771", "hold36772", "hold36774", "hold36777", "hold36779", "hold36780", "hold36782", "hold36783",
  "hold36789", "hold36792", "hold36794", "hold36795", "hold36798", "hold36802", "hold36805", "hold36807",
  "hold36810", "hold36811", "hold36814", "hold36816", "hold36819", "hold36821", "hold36823", "hold36825",
  "hold36828", "hold36836", "hold36838", "hold36839", "hold36841", "hold36845", "hold36850", "hold36851",
  "hold36863", "hold36868", "hold36873", "hold36892", "hold36894", "hold36895", "hold36903", "hold36906",
  "hold36907", "hold36910", "hold36913", "hold36920", "hold36924", "hold36927", "hold36929", "hold36932",
  "hold36935", "hold36938", "hold36939", "hold36941", "hold36944", "hold36947", "hold36950", "hold36953",
  "hold36956", "hold36959", "hold36962", "hold36964", "hold36966", "hold36967", "hold36971", "hold36973",
  "hold36978", "hold36980", "hold36982", "hold36986", "hold36990", "hold36991", "hold36994", "hold36997",
  "hold37001", "hold37002", "hold37005", "hold37006", "hold37011", "hold37014", "hold37017", "hold37023",
  "hold37024", "hold37027", "hold37029", "hold37032", "hold37033", "hold37035", "hold37038", "hold37041",
  "hold37043", "hold37044", "hold37046", "hold37050", "hold37053", "hold37056", "hold37058", "hold37059",
  "hold37061", "hold37068", "hold37071", "hold37074", "hold37077", "hold37079", "hold37080", "hold37084",
  "hold37087", "hold37089", "hold37092", "hold37095", "hold37098", "hold37099", "hold37101", "hold37102",
  "hold37104", "hold37110", "hold37116", "hold37122", "hold37128", "hold37129", "hold37137", "hold37138",
  "hold37140", "hold37143", "hold37146", "hold37147", "hold37155", "hold37158", "hold37160", "hold37163",
  "hold37165", "hold37168", "hold37171", "hold37174", "hold37177", "hold37178", "hold37180", "hold37187",
  "hold37189", "hold37191", "hold37193", "hold37195", "hold37197", "hold37198", "hold37201", "hold37202",
  "hold37209", "hold37212", "hold37218", "hold37223", "hold37226", "hold37229", "hold37234", "hold37238",
  "hold37249", "hold37252", "hold37258", "hold37260", "hold37263", "hold37264", "hold37270", "hold37272",
  "hold37278", "hold37280", "hold37282", "hold37285", "hold37288", "hold37295", "hold37296", "hold37298",
  "hold37301", "hold37307", "hold37309", "hold37310", "hold37313", "hold37317", "hold37319", "hold37321",
  "hold37323", "hold37324", "hold37326", "hold37328", "hold37331", "hold37338", "hold37343", "hold37344",
  "hold37346", "hold37349", "hold37350", "hold37351", "hold37353", "hold37355", "hold37359", "hold37365",
  "hold37375", "hold37379", "hold37383", "hold37387", "hold37393", "hold37398", "hold37404", "hold37407",
  "hold37415", "hold37420", "hold37424", "hold37426", "hold37429", "hold37432", "hold37434", "hold37439",
  "hold37457", "hold37459", "hold37460", "hold37461", "hold37464", "hold37479", "hold37486", "hold37493",
  "hold37496", "hold37498", "hold37500", "hold37502", "hold37504", "hold37517", "hold37519", "hold37522",
  "hold37526", "hold37534", "hold37542", "hold37548", "hold37552", "hold37556", "hold37564", "hold37574",
  "hold37576", "hold37580", "hold37586", "hold37589", "hold37591", "hold37598", "hold37600", "hold37633",
  "hold37636", "hold37648", "hold37654", "hold37657", "hold37670", "hold37682", "hold37688", "hold37690",
  "hold37694", "hold37702", "hold37704", "hold37710", "hold37714", "hold37720", "hold37724", "hold37726",
  "hold37739", "hold37744", "hold37749", "hold37762", "hold37768", "hold37775", "hold37781", "hold37782",
  "hold37783", "hold37789", "hold37799", "hold37830", "hold37843", "hold37852", "hold37858", "hold37860",
  "hold37863", "hold37867", "hold37870", "hold37882", "hold37884", "hold37890", "hold37900", "hold37901",
  "hold37915", "hold37919", "hold37920", "hold37921", "hold37923", "hold37924", "hold37926", "hold37934",
  "hold37957", "hold37960", "hold37961", "hold37963", "hold37970", "hold37973", "hold37977", "hold37979",
  "hold37987", "hold38012", "hold38027", "hold38045", "hold38046", "hold38047", "hold38055", "hold38064",
  "hold38066", "hold38072", "hold38074", "hold38078", "hold38081", "hold38084", "hold38092", "hold38093",
  "hold38097", "hold38099", "hold38101", "hold38104", "hold38110", "hold38134", "hold38136", "hold38137",
  "hold38147", "hold38152", "hold38153", "hold38157", "hold38164", "hold38165", "hold38194", "hold38201",
  "hold38203", "hold38210", "hold38216", "hold38219", "hold38222", "hold38223", "hold38225", "hold38246",
  "hold38247", "hold38265", "hold38288", "hold38294", "hold38345", "hold38363", "hold38365", "hold38370",
  "hold38393", "hold38400", "hold38403", "hold38407", "hold38431", "hold38435", "hold38436", "hold38439",
  "hold38450", "hold38456", "hold38459", "hold38467", "hold38476", "hold38477", "hold38483", "hold38491",
  "hold38498", "hold38509", "hold38512", "hold38514", "hold38533", "hold38535", "hold38541", "hold38544",
  "hold38546", "hold38566", "hold38579", "hold38593", "hold38601", "hold38611", "hold38612", "hold38635",
  "hold38637", "hold38647", "hold38659", "hold38670", "hold38708", "hold38744", "hold38753", "hold38763",
  "hold38767", "hold38770", "hold38828", "hold38829", "hold38831", "hold38859", "hold38873", "hold39000",
  "hold39003", "hold39007", "hold39020", "hold39050", "hold39055", "hold39072", "hold39103", "hold39115",
  "hold39123", "hold39137", "hold39150", "hold39158", "hold39177", "hold39179", "hold39202", "hold39234",
  "hold39248", "hold39249", "hold39265", "hold39301", "hold39312", "hold39339", "hold39344", "hold39348",
  "hold39418", "hold39432", "hold39445", "hold39448", "hold39491", "hold39498", "hold39499", "hold39520",
  "hold39631", "hold39638", "hold39651", "hold39666", "hold39677", "hold39682", "hold39688", "hold39701",
  "hold39704", "hold39737", "hold39761", "hold39766", "hold39796", "hold39799", "hold39826", "hold39849",
  "hold39850", "hold39852", "hold39873", "hold39879", "hold39892", "hold39937", "hold39973", "hold39982",
  "hold40012", "hold40017", "hold40052", "hold40201", "hold40211", "hold40213", "hold40225", "hold40227",
  "hold40228", "hold40230", "hold40387", "hold40398", "hold41924", "hold41937", "hold41938", "hold41943",
  "hold41944", "hold41955", "hold41957", "hold41972", "hold41984", "hold42001", "hold42002", "hold42008",
  "hold42027", "hold42029", "hold42031", "hold42120", "hold42122", "hold42128", "hold42147", "hold42152",
  "hold42184", "hold42185", "hold42217", "hold42278", "hold42293", "hold42304", "hold42309", "hold42327",
  "hold42341", "hold42374", "hold42493", "hold42535", "hold42555", "hold42586", "hold42652", "hold42661",
  "hold42673", "hold42715", "hold42723", "hold42737", "hold42747", "hold42757", "hold42819", "hold42821",
  "hold42824", "hold42884", "hold42935", "hold42939", "hold42941", "hold42945", "hold42952", "hold42993",
  "hold43031", "hold43052", "hold43144", "hold43224", "hold43292", "hold43580", "hold43585", "hold43603",
  "hold43607", "hold43610", "hold43623", "hold43625", "hold43698", "hold43704", "hold43710", "hold43722",
  "hold43741", "hold43753", "hold43755", "hold43757", "hold43786", "hold43791", "hold43801", "hold43803",
  "hold43814", "hold43816", "hold43944", "hold43952", "hold43968", "hold43978", "hold43979", "hold43981",
  "hold43996", "hold44000", "hold44002", "hold44037", "hold44056",
]
# End of the removed cells

# The ECO's own targets, from the plan before its first run
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 1397

[[goal]]
figure = "cells_moved"
max = 0

# Nets routed again: at most one joined net for each removed buffer, and the
# 1,397 removed output nets, which signoff counts among the rerouted ones,
# and the four nets of the two resized rebuffers
[[goal]]
figure = "nets_rerouted"
max = 2798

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
